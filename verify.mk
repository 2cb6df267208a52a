# Lipari-DEMOD verification targets, included by the Makefile

SIGNOFF := signoff run signoff/lipari_demod.toml

.PHONY: ci vectors bench units xcheck signoff-function signoff-size signoff signoff-full signoff-ir-mbist scan-shift check-layout check-keepout topmetal2 topmetal2-grid layout-render

# Test command of CI
ci: signoff-function units xcheck check-floorplan topmetal2-grid signoff-size signoff-early

signoff-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

signoff-size: synth
	$(SIGNOFF) --only size --out build/signoff/size

vectors:
	python3 model/vectors.py
	python3 model/cases_extra.py

bench:
	bash tb/run.sh

units:
	bash tests/frontend/run.sh
	bash tests/lane/run.sh
	bash tests/input/run.sh
	bash tests/output/run.sh
	bash tests/test_ctrl/run.sh
	bash tests/chain_table/run.sh
	PYTHON_EXE=$(PYTHON_EXE) bash tests/topmetal2/run.sh

xcheck:
	bash tests/xcheck/run.sh

# Full sign-off
# The layout is built first, then the checks run side by side. Each one runs even when another fails, and the
# target fails at the end if any did.
signoff:
	$(MAKE) gds
	$(MAKE) -k -j 6 handoff signoff-full signoff-ir-mbist strict-antenna scan-shift xcheck check-layout check-keepout topmetal2 clock-tree-report clock-tree-report-routed congestion-map layout-render

signoff-full: finish gds
	$(SIGNOFF) -j 8 --out build/signoff/full

# Memory BIST power case
signoff-ir-mbist: finish gds
	$(SIGNOFF) --only power,ir -D power_case=mbist -D power_from=mbist_start_ns -D power_to=mbist_end_ns --out build/signoff/ir_mbist

scan-shift: handoff
	bash scripts/scan_shift/run.sh $(FLOW_BUILD)/final/final.v $(HANDOFF_DIR)/lipari_demod_scan_chains.json --self-test

# Layout figures on the final database
# Hold buffers, scan wire share and port register skew, with the floorplan items of check-floorplan
check-layout: finish
	LAYOUT_ODB=$(FLOW_BUILD)/final/final.odb PLACED_ODB=$(FLOW_BUILD)/6_stitch.odb LAYOUT_LOGS=$(LOGS) LAYOUT_WORK=$(FLOW_BUILD)/check_layout \
	    $(OPENROAD) scripts/check_layout.tcl 2>&1 | tee $(FLOW_BUILD)/check_layout.log
	for corner in slow fast; do \
	    SCAN_ENABLE_ODB=$(FLOW_BUILD)/final/final.odb SCAN_ENABLE_SPEF=$(FLOW_BUILD)/9_eco_$$corner.spef SCAN_ENABLE_CORNER=$$corner \
	        $(OPENROAD) scripts/check_scan_enable.tcl 2>&1 | tee $(FLOW_BUILD)/check_scan_enable_$$corner.log || exit 1; \
	done

# Shapes inside the keep-out on the final GDS, where only the top-metal straps may be
check-keepout: gds
	$(PYTHON_EXE) scripts/check_keepout_gds.py $(FLOW_BUILD)/final/final.gds --def $(FLOW_BUILD)/final/final.def 2>&1 | tee $(FLOW_BUILD)/check_keepout.log

# TopMetal2 space beside wide lines (TM2.bR), which the sign-off's rule deck leaves out, on the final GDS
topmetal2: gds
	python3 scripts/topmetal2_wide_space.py $(FLOW_BUILD)/final/final.gds --top lipari_demod --out $(FLOW_BUILD)/topmetal2 --threads 4 2>&1 | tee $(FLOW_BUILD)/topmetal2.log

# The same check on the power grid stage, streamed with the cells' LEF abstracts: the grid's rings, straps and pad
# fingers are judged before placement
GRID_LEFS = $(platform)/lef/sg13g2_tech.lef $(platform)/lef/sg13g2_stdcell.lef $(platform)/lef/sg13g2_io.lef \
    $(platform)/lef/bondpad_70x70.lef $(sram_kit)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
    $(sram_kit)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
topmetal2-grid: pdn
	DEF_ODB=$(FLOW_BUILD)/4_pdn.odb DEF_OUT=$(FLOW_BUILD)/topmetal2_grid.def $(OPENROAD) scripts/write_def.tcl
	$(PYTHON_EXE) scripts/grid_gds.py $(FLOW_BUILD)/topmetal2_grid.def $(FLOW_BUILD)/topmetal2_grid.gds $(GRID_LEFS)
	python3 scripts/topmetal2_wide_space.py $(FLOW_BUILD)/topmetal2_grid.gds --top lipari_demod --out $(FLOW_BUILD)/topmetal2_grid --threads 4 2>&1 | tee $(FLOW_BUILD)/topmetal2_grid.log

# Render of the final GDS as it is, with cells, macros, pads and routing
layout-render: gds
	$(PYTHON_EXE) scripts/layout_render.py $(FLOW_BUILD)/final/final.gds $(FLOW_BUILD)/final/lipari_layout.png 1400
