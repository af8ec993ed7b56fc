# Metal-only change of function on the routed ECO revision

METAL_BUILD ?= build/$(DESIGN)_metal
METAL_SRC := $(METAL_BUILD)/src
METAL_STAMPS := $(METAL_BUILD)/stamps
METAL_PATCHES := eco/metal_rtl.patch eco/metal_bench.patch

.PHONY: metal-source metal-bench

# Copy the RTL, model and testbench and apply the change. A patch that does not apply exactly stops here.
metal-source: $(METAL_SRC)/applied
$(METAL_STAMPS)/source: FORCE
	@scripts/stamp.sh $@ $(METAL_SRC)/applied $(METAL_PATCHES) $(wildcard rtl/*.sv model/*.sv tb/*.sv)
$(METAL_SRC)/applied: $(METAL_STAMPS)/source
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl model tb $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do \
	    echo "metal: applying $$patch"; \
	    patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(METAL_SRC) < $$patch || exit 1; \
	done
	cd $(METAL_SRC) && sha256sum rtl/*.sv model/*.sv tb/*.sv > applied
	@scripts/stamp.sh --made $(METAL_STAMPS)/source $@

# the sign-off command's design and bench checks of the changed function
metal-bench: $(METAL_SRC)/applied
	signoff run signoff/madrid_sbf_metal.toml -j $(THREADS) --only design,bench --out build/signoff/metal_bench
