# Flat timing across the hierarchy, of the base and of stepping B

.PHONY: flat-timing flat-timing-eco

flat-timing: build/cde_top/final.odb build/cde_slice/final.odb
	bash scripts/flat_timing/run.sh base

flat-timing-eco: build/cde_top_eco/final.spef build/cde_slice_eco/final.spef
	bash scripts/flat_timing/run.sh eco
