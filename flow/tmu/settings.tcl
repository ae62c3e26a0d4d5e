# views: the routed slice's released views (views/tmu_slice, equal to a
# rebuilt slice's by make check-slice-views), the sensor, the
# reorder-buffer macros
set slice_views views/tmu_slice
set macro_lefs [list $slice_views/tmu_slice.lef views/droop_sensor.lef $platform/lef/fakeregfile_64x64.lef]
set macro_libs [dict create]
foreach corner {SS TT FF} {
  set suffix [string tolower $corner]
  dict set macro_libs $corner [list $slice_views/tmu_slice_$suffix.lib views/droop_sensor_$suffix.lib \
    $platform/lib/NLDM/fakeregfile_64x64.lib]
}

# outline: four slices around a spine, channels between the slices
# the spine holds the top's logic: 46 um gives its rows about 52% of
# cells after the clock tree (40 um gave 69%, and global route overflowed)
set spine_height 46.0
set channel_width 10.0
set macro_halo 1.0

# sensor at the centre
set sensor_halo 2.0

# reorder-buffer macros at the east end of the spine
set rob_gap 6.0
set rob_east_clearance 8.0

# placement; repair aims this far above zero slack
set setup_margin 40
set place_density 0.70

# highest signal routing layer
set top_routing_layer M7
