TEXELS = 1024
TILE_TEXELS = 4
BANKS = 4
SLICES = 4


def bit(value, position):
    return (value >> position) & 1


def tile_slice(tx, ty):
    return (tx + 2 * bit(ty, 0)) & 3


def tile_index(slot, tx, ty):
    index0 = bit(tx, 2) ^ bit(tx, 5) ^ bit(slot, 0)
    index1 = bit(tx, 3) ^ bit(tx, 6) ^ bit(slot, 1)
    index2 = bit(tx, 4) ^ bit(tx, 7) ^ bit(ty, 3) ^ bit(slot, 2)
    index3 = bit(ty, 0) ^ bit(ty, 3) ^ bit(ty, 5)
    index4 = bit(ty, 1) ^ bit(ty, 4) ^ bit(ty, 6)
    index5 = bit(ty, 2) ^ bit(ty, 7)
    return (index0 | index1 << 1 | index2 << 2 | index3 << 3 | index4 << 4
            | index5 << 5)


def obvious_index(slot, tx, ty):
    # the fold that design review finding DR-4 rejects
    return ((tx >> 2) ^ ty) & 63


def texel_place(slot, x, y):
    """Slice, bank and bank word of texel (x, y) of a slot."""
    tx = x >> 2
    ty = y >> 2
    index = tile_index(slot, tx, ty)
    bank = bit(y, 0) << 1 | bit(x, 0)
    word = index << 2 | bit(y, 1) << 1 | bit(x, 1)
    return tile_slice(tx, ty), bank, word


def weights(fu, fv):
    """Weights by corner {dy, dx}: 0, 1 (dx), 2 (dy), 3 (both)."""
    w11 = (fu * fv + 128) >> 8
    w10 = fu - w11
    w01 = fv - w11
    w00 = 256 - fu - fv + w11
    return (w00, w10, w01, w11)


def partials(texel, weight):
    return [((texel >> (8 * channel)) & 255) * weight for channel in range(4)]


def round_result(sums):
    result = 0
    for channel, total in enumerate(sums):
        result |= ((total + 128) >> 8) << (8 * channel)
    return result


def footprint(tap):
    """For bank b: (slice, word, corner, tile) of the tap's texel in bank b."""
    texels = []
    for bank in range(BANKS):
        dx = bit(bank, 0) ^ bit(tap.u, 0)
        dy = bit(bank, 1) ^ bit(tap.v, 0)
        x = (tap.u + dx) % TEXELS
        y = (tap.v + dy) % TEXELS
        slice_number, texel_bank, word = texel_place(tap.slot, x, y)
        assert texel_bank == bank
        texels.append((slice_number, word, dy << 1 | dx, (slice_number, word >> 2)))
    return texels


def reference_result(texture, tap):
    """Filtered colour straight from texel coordinates, without the bank mapping."""
    weight = weights(tap.fu, tap.fv)
    sums = [0, 0, 0, 0]
    for corner in range(4):
        dx = bit(corner, 0)
        dy = bit(corner, 1)
        x = (tap.u + dx) % TEXELS
        y = (tap.v + dy) % TEXELS
        texel = texture[(tap.slot, x, y)]
        for channel, value in enumerate(partials(texel, weight[corner])):
            sums[channel] += value
    return round_result(sums)
