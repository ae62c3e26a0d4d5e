# cycle model and protocol models, run from the top of the checkout
.PHONY: model rate model-check-fold

model:
	$(MAKE) -C model model

rate:
	$(MAKE) -C model rate

# the fold against rtl/tmu_pkg.sv, and the obvious fold that must fail
model-check-fold:
	$(MAKE) -C model check-fold
