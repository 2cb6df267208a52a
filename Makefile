# Lipari-DEMOD build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

PROJECT_ROOT := $(CURDIR)
NUM_CORES := 4
export NUM_CORES

# Physical flow
# Each stage rebuilds only when the content of its inputs changes. A stage's key hashes its own
# scripts with the key of the stage before it, and its stamp file carries that key in its name.

FLOW_BUILD ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FILES := $(sort $(wildcard flow/sdc/*.sdc))
STAMPS := $(FLOW_BUILD)/stamps
LOGS := $(FLOW_BUILD)/logs
ORFS_WORK := $(abspath $(FLOW_BUILD))/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/lipari_demod/base

platform := $(FLOW_HOME)/platforms/ihp-sg13g2
sram_kit := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# Don't-use cells: the platform's list without the scan clock gate sg13g2_slgcp_1, plus the pads,
# which ABC would otherwise take for buffers. The platform appends to any list in a design's
# config, so the list is given on the command line.
export DONT_USE_CELLS := sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

export BUILD_DIR := $(FLOW_BUILD)
export SYNTH_ODB := $(ORFS_RESULTS)/1_synth.odb
export SLOW_LIBS := $(platform)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(sram_kit)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $(sram_kit)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
    $(platform)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export TYP_LIBS := $(platform)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(sram_kit)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
    $(sram_kit)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
    $(platform)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export FAST_LIBS := $(platform)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(sram_kit)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
    $(sram_kit)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
    $(platform)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib

key = $(shell (echo '$(2)'; cat $(1)) | sha256sum | cut -c1-16)

SYNTH_KEY := $(call key,$(RTL_FILES) flow/config.mk flow/synth_canonicalize.tcl,$(DONT_USE_CELLS) $(RTL_FILES))
FLOORPLAN_KEY := $(call key,flow/setup.tcl flow/settings.tcl flow/floorplan.tcl flow/pads.tcl flow/macros.tcl flow/keepout.tcl $(SDC_FILES),$(SYNTH_KEY) $(SLOW_LIBS) $(FAST_LIBS))
SCAN_KEY := $(call key,flow/scan.tcl,$(FLOORPLAN_KEY))
PDN_KEY := $(call key,flow/pdn.tcl,$(SCAN_KEY))
PLACE_KEY := $(call key,flow/place.tcl flow/check_mode.tcl,$(PDN_KEY))
STITCH_KEY := $(call key,flow/stitch.tcl,$(PLACE_KEY))
CTS_KEY := $(call key,flow/settings_route.tcl flow/cts.tcl flow/repair.tcl,$(STITCH_KEY))
GROUTE_KEY := $(call key,flow/groute.tcl,$(CTS_KEY))
DROUTE_KEY := $(call key,flow/droute.tcl,$(GROUTE_KEY))
ECO_KEY := $(call key,flow/eco.tcl flow/post_route.tcl,$(DROUTE_KEY))
TOUCHUP_KEY := $(call key,flow/touchup.tcl flow/unchain.tcl flow/eco.tcl flow/post_route.tcl,$(ECO_KEY))
SKEW_KEY := $(call key,flow/useful_skew.tcl flow/post_route.tcl,$(TOUCHUP_KEY))
TRIM_KEY := $(call key,flow/trim.tcl flow/post_route.tcl,$(SKEW_KEY))
TRIM2_KEY := $(call key,flow/trim.tcl flow/trim_names.tcl flow/post_route.tcl,$(TRIM_KEY) second pass)
ANTENNA_KEY := $(call key,flow/antenna.tcl flow/eco.tcl flow/post_route.tcl,$(TRIM2_KEY))
TRIM3_KEY := $(call key,flow/trim.tcl flow/post_route.tcl,$(ANTENNA_KEY) capture pass)
FINISH_KEY := $(call key,flow/finish.tcl,$(TRIM3_KEY))
GDS_KEY := $(call key,flow/gds.py,$(FINISH_KEY))

PYTHON_EXE ?= python3
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)
# Tree building, repair and routing take twice the threads of the other stages
ROUTE_CORES := 8
OPENROAD_ROUTE := NUM_CORES=$(ROUTE_CORES) openroad -no_init -no_splash -exit -threads $(ROUTE_CORES)

.PHONY: synth floorplan scan pdn place stitch cts groute droute eco touchup trim trim2 skew antenna trim3 finish gds flow check-floorplan signoff-early layout-picture congestion-map

synth: $(STAMPS)/synth.$(SYNTH_KEY)
floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
scan: $(STAMPS)/scan.$(SCAN_KEY)
pdn: $(STAMPS)/pdn.$(PDN_KEY)
place: $(STAMPS)/place.$(PLACE_KEY)
stitch: $(STAMPS)/stitch.$(STITCH_KEY)
cts: $(STAMPS)/cts.$(CTS_KEY)
groute: $(STAMPS)/groute.$(GROUTE_KEY)
droute: $(STAMPS)/droute.$(DROUTE_KEY)
eco: $(STAMPS)/eco.$(ECO_KEY)
touchup: $(STAMPS)/touchup.$(TOUCHUP_KEY)
trim: $(STAMPS)/trim.$(TRIM_KEY)
trim2: $(STAMPS)/trim2.$(TRIM2_KEY)
skew: $(STAMPS)/skew.$(SKEW_KEY)
antenna: $(STAMPS)/antenna.$(ANTENNA_KEY)
trim3: $(STAMPS)/trim3.$(TRIM3_KEY)
finish: $(STAMPS)/finish.$(FINISH_KEY)
gds: $(STAMPS)/gds.$(GDS_KEY)
flow: place

# A stage also reruns when its database has gone
missing = $(if $(wildcard $(1)),,FORCE)

$(STAMPS)/synth.$(SYNTH_KEY): $(call missing,$(SYNTH_ODB))
	@mkdir -p $(STAMPS) $(LOGS)
	rm -rf $(ORFS_WORK)
	TMPDIR=/tmp $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	    PROJECT_ROOT=$(PROJECT_ROOT) WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) \
	    VERILOG_FILES="$(abspath $(RTL_FILES))" DONT_USE_CELLS="$(DONT_USE_CELLS)" synth 2>&1 | tee $(LOGS)/1_synth.log
	TMPDIR=/tmp yosys -q -p "read_liberty -lib $(platform)/lib/sg13g2_stdcell_slow_1p08V_125C.lib; \
	    read_verilog $(ORFS_RESULTS)/1_2_yosys.v; hierarchy -top lipari_demod; \
	    tee -o $(FLOW_BUILD)/1_synth_stat.txt stat -liberty $(platform)/lib/sg13g2_stdcell_slow_1p08V_125C.lib" > /dev/null
	mkdir -p $(FLOW_BUILD)/synth && cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/synth/1_synth.v
	rm -f $(STAMPS)/synth.* && touch $@

$(STAMPS)/floorplan.$(FLOORPLAN_KEY): $(STAMPS)/synth.$(SYNTH_KEY) $(call missing,$(FLOW_BUILD)/2_floorplan.odb)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log
	rm -f $(STAMPS)/floorplan.* && touch $@

$(STAMPS)/scan.$(SCAN_KEY): $(STAMPS)/floorplan.$(FLOORPLAN_KEY) $(call missing,$(FLOW_BUILD)/3_scan.odb)
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/3_scan.log
	rm -f $(STAMPS)/scan.* && touch $@

$(STAMPS)/pdn.$(PDN_KEY): $(STAMPS)/scan.$(SCAN_KEY) $(call missing,$(FLOW_BUILD)/4_pdn.odb)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/4_pdn.log
	rm -f $(STAMPS)/pdn.* && touch $@

$(STAMPS)/place.$(PLACE_KEY): $(STAMPS)/pdn.$(PDN_KEY) $(call missing,$(FLOW_BUILD)/5_place.odb)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/5_place.log
	for mode in shift capture mbist; do \
	    MODE=$$mode $(OPENROAD) flow/check_mode.tcl 2>&1 | tee $(LOGS)/5_check_$$mode.log || exit 1; \
	done
	rm -f $(STAMPS)/place.* && touch $@

$(STAMPS)/stitch.$(STITCH_KEY): $(STAMPS)/place.$(PLACE_KEY) $(call missing,$(FLOW_BUILD)/6_stitch.odb)
	$(OPENROAD) flow/stitch.tcl 2>&1 | tee $(LOGS)/6_stitch.log
	rm -f $(STAMPS)/stitch.* && touch $@

# Clock trees, then setup repair at the slow corner and hold repair at the fast corner in each mode with hold checks of its own
$(STAMPS)/cts.$(CTS_KEY): $(STAMPS)/stitch.$(STITCH_KEY) $(call missing,$(FLOW_BUILD)/7_hold.odb)
	$(OPENROAD_ROUTE) flow/cts.tcl 2>&1 | tee $(LOGS)/7_cts.log
	MODE=func CHECK=max CORNER=slow INPUT_ODB=7_cts.odb OUTPUT_ODB=7_setup.odb $(OPENROAD_ROUTE) flow/repair.tcl 2>&1 | tee $(LOGS)/7_setup.log
	MODE=func CHECK=min CORNER=fast INPUT_ODB=7_setup.odb OUTPUT_ODB=7_hold_func.odb $(OPENROAD_ROUTE) flow/repair.tcl 2>&1 | tee $(LOGS)/7_hold_func.log
	MODE=shift CHECK=min CORNER=fast INPUT_ODB=7_hold_func.odb OUTPUT_ODB=7_hold_shift.odb $(OPENROAD_ROUTE) flow/repair.tcl 2>&1 | tee $(LOGS)/7_hold_shift.log
	MODE=capture CHECK=min CORNER=fast INPUT_ODB=7_hold_shift.odb OUTPUT_ODB=7_hold.odb $(OPENROAD_ROUTE) flow/repair.tcl 2>&1 | tee $(LOGS)/7_hold_capture.log
	rm -f $(STAMPS)/cts.* && touch $@

$(STAMPS)/groute.$(GROUTE_KEY): $(STAMPS)/cts.$(CTS_KEY) $(call missing,$(FLOW_BUILD)/8_groute.odb)
	$(OPENROAD_ROUTE) flow/groute.tcl 2>&1 | tee $(LOGS)/8_groute.log
	rm -f $(STAMPS)/groute.* && touch $@

$(STAMPS)/droute.$(DROUTE_KEY): $(STAMPS)/groute.$(GROUTE_KEY) $(call missing,$(FLOW_BUILD)/9_route.odb)
	$(OPENROAD_ROUTE) flow/droute.tcl 2>&1 | tee $(LOGS)/9_route.log
	rm -f $(STAMPS)/droute.* && touch $@

# Post-route repair, one corner a session: each corner is extracted first, then slew, capacitance, fanout and setup
# are repaired at the slow corner in func and mbist, and hold at each corner in each mode with hold checks of its own.
# The changed nets are routed again and the extracted figures read at each corner. A pass that leaves misses is
# followed by one more. Antenna repair reroutes the whole die's first passes, so it runs once, after the last pass.
# Steps that only read the database (extraction at each corner, reports) run side by side, each into its own
# log and its own corner's SPEF; the report at slow in mbist follows the one in func, since both write the slow SPEF.
# A recipe line that starts jobs with $(BG) ends with $(WAIT_ALL), which fails when any of them failed.
BG = pids="$$pids $$!"
WAIT_ALL = for pid in $$pids; do wait $$pid || exit 1; done
ECO_REPAIR = ECO_STEP=repair INPUT_ODB=9_eco_repair.odb OUTPUT_ODB=9_eco_repair.odb $(OPENROAD_ROUTE) flow/eco.tcl
ECO_REPORT = ECO_STEP=report MODE=func INPUT_ODB=9_eco.odb $(OPENROAD_ROUTE) flow/eco.tcl
$(STAMPS)/eco.$(ECO_KEY): $(STAMPS)/droute.$(DROUTE_KEY) $(call missing,$(FLOW_BUILD)/9_eco.odb)
	cp $(FLOW_BUILD)/9_route.odb $(FLOW_BUILD)/9_eco_repair.odb
	for pass in 1 2; do \
	    pids=; \
	    for corner in slow typ fast; do \
	        ECO_STEP=extract MODE=func CORNER=$$corner INPUT_ODB=9_eco_repair.odb $(OPENROAD_ROUTE) flow/eco.tcl > $(LOGS)/9_eco_$${pass}_extract_$$corner.log 2>&1 & $(BG); \
	    done; \
	    $(WAIT_ALL); \
	    MODE=func CHECK=max CORNER=slow $(ECO_REPAIR) 2>&1 | tee $(LOGS)/9_eco_$${pass}_setup_func.log || exit 1; \
	    MODE=mbist CHECK=max CORNER=slow $(ECO_REPAIR) 2>&1 | tee $(LOGS)/9_eco_$${pass}_setup_mbist.log || exit 1; \
	    for mode in func shift capture; do \
	        for corner in slow typ fast; do \
	            MODE=$$mode CHECK=min CORNER=$$corner $(ECO_REPAIR) 2>&1 | tee $(LOGS)/9_eco_$${pass}_hold_$${mode}_$$corner.log || exit 1; \
	        done; \
	    done; \
	    ECO_STEP=route MODE=func CORNER=slow INPUT_ODB=9_eco_repair.odb OUTPUT_ODB=9_eco.odb $(OPENROAD_ROUTE) flow/eco.tcl 2>&1 | tee $(LOGS)/9_eco_$${pass}_route.log || exit 1; \
	    pids=; \
	    for corner in slow typ fast; do \
	        CORNER=$$corner $(ECO_REPORT) > $(LOGS)/9_eco_$${pass}_report_$$corner.log 2>&1 & $(BG); \
	    done; \
	    $(WAIT_ALL); \
	    grep -h '^ECO final.*endpoints failing' $(LOGS)/9_eco_$${pass}_report_*.log | grep -qv ' 0 endpoints failing' || break; \
	    cp $(FLOW_BUILD)/9_eco.odb $(FLOW_BUILD)/9_eco_repair.odb; \
	done
	ECO_STEP=antenna MODE=func CORNER=slow INPUT_ODB=9_eco.odb OUTPUT_ODB=9_eco.odb $(OPENROAD_ROUTE) flow/eco.tcl 2>&1 | tee $(LOGS)/9_eco_antenna.log
	pids=; \
	for corner in slow typ fast; do \
	    CORNER=$$corner $(ECO_REPORT) > $(LOGS)/9_eco_report_$$corner.log 2>&1 & $(BG); \
	done; \
	$(WAIT_ALL)
	rm -f $(STAMPS)/eco.* && touch $@

# Post-route touch-up on the ECO's database (flow/touchup.tcl): the clock roots split to the fanout limit, SRAM
# inputs buffered beside the pin and standard-cell nets buffered beside the driver where they are over 90% of
# their slew limit, and data nets split where antenna diodes take them over the fanout limit; then the ECO's
# repair step for setup at slow in func, with the rebuffer chains taken out before and after it and the paths
# repaired again without buffers (flow/unchain.tcl), its hold step in every mode and corner, routing, antennas
# and the reports. Setup is repaired in func alone: the paths left near the limit are the lane FIR's
# and the bank collars', which func and mbist share, and a round in mbist found nothing failing, repaired inside
# the margin and lost 0.157 ns when legalization moved its new buffers (runs/post_route_touchup.rst).
TOUCHUP_STEP = INPUT_ODB=9_touchup.odb OUTPUT_ODB=9_touchup.odb $(OPENROAD_ROUTE) flow/eco.tcl
UNCHAIN_STEP = INPUT_ODB=9_touchup.odb OUTPUT_ODB=9_touchup.odb $(OPENROAD_ROUTE) flow/unchain.tcl
$(STAMPS)/touchup.$(TOUCHUP_KEY): $(STAMPS)/eco.$(ECO_KEY) $(call missing,$(FLOW_BUILD)/9_touchup.odb)
	cp $(FLOW_BUILD)/9_eco.odb $(FLOW_BUILD)/9_touchup.odb
	pids=; \
	for corner in slow typ fast; do \
	    ECO_STEP=extract MODE=func CORNER=$$corner $(TOUCHUP_STEP) > $(LOGS)/9_touchup_extract_$$corner.log 2>&1 & $(BG); \
	done; \
	$(WAIT_ALL)
	MODE=func CORNER=slow INPUT_ODB=9_touchup.odb OUTPUT_ODB=9_touchup.odb $(OPENROAD_ROUTE) flow/touchup.tcl 2>&1 | tee $(LOGS)/9_touchup.log
	$(UNCHAIN_STEP) 2>&1 | tee $(LOGS)/9_touchup_unchain_1.log
	MODE=func CHECK=max CORNER=slow ECO_STEP=repair $(TOUCHUP_STEP) 2>&1 | tee $(LOGS)/9_touchup_setup_func.log
	$(UNCHAIN_STEP) 2>&1 | tee $(LOGS)/9_touchup_unchain_2.log
	for mode in func shift capture; do \
	    for corner in slow typ fast; do \
	        MODE=$$mode CHECK=min CORNER=$$corner ECO_STEP=repair $(TOUCHUP_STEP) 2>&1 | tee $(LOGS)/9_touchup_hold_$${mode}_$$corner.log || exit 1; \
	    done; \
	done
	ECO_STEP=route MODE=func CORNER=slow $(TOUCHUP_STEP) 2>&1 | tee $(LOGS)/9_touchup_route.log
	ECO_STEP=antenna MODE=func CORNER=slow $(TOUCHUP_STEP) 2>&1 | tee $(LOGS)/9_touchup_antenna.log
	pids=; \
	{ ECO_STEP=report MODE=func CORNER=slow $(TOUCHUP_STEP) > $(LOGS)/9_touchup_report_slow.log 2>&1 && \
	    ECO_STEP=report MODE=mbist CORNER=slow $(TOUCHUP_STEP) > $(LOGS)/9_touchup_report_mbist.log 2>&1; } & $(BG); \
	for corner in typ fast; do \
	    ECO_STEP=report MODE=func CORNER=$$corner $(TOUCHUP_STEP) > $(LOGS)/9_touchup_report_$$corner.log 2>&1 & $(BG); \
	done; \
	$(WAIT_ALL)
	rm -f $(STAMPS)/touchup.* && touch $@

# Deliberate skew set by name on the touch-up's routed database (flow/useful_skew.tcl, each entry with its
# reason), then the ECO's routing, antenna and report steps. It comes ahead of the trim, so that the trim sizes
# the paths that the delayed leaves leave short on the routes of the skew stage's edits.
$(STAMPS)/skew.$(SKEW_KEY): $(STAMPS)/touchup.$(TOUCHUP_KEY) $(call missing,$(FLOW_BUILD)/9_skew.odb)
	cp $(FLOW_BUILD)/9_touchup.odb $(FLOW_BUILD)/9_skew.odb
	ECO_STEP=extract MODE=func CORNER=slow INPUT_ODB=9_skew.odb OUTPUT_ODB=9_skew.odb $(OPENROAD_ROUTE) flow/eco.tcl 2>&1 | tee $(LOGS)/9_skew_extract_slow.log
	MODE=func INPUT_ODB=9_skew.odb OUTPUT_ODB=9_skew.odb $(OPENROAD) flow/useful_skew.tcl 2>&1 | tee $(LOGS)/9_skew.log
	$(call eco_route,9_skew.odb,9_skew)
	rm -f $(STAMPS)/skew.* && touch $@

# Trim on the skew stage's routed database (flow/trim.tcl): gates on the paths under 0.08 ns of slack sized with
# the extracted wires, in func and then mbist, SRAM inputs over 85% of their slew limit buffered at the pin and
# standard-cell nets over 90% of theirs, constant nets included, buffered beside the driver (a pin buffer that
# finds no room is taken out while its pin is within the limit); then the ECO's
# routing, antenna and report steps. Only the nets whose pins changed are rerouted (143 in the first pass of
# runs/post_route_trim.rst, where taking every net of a changed cell had rerouted 2,329). The second pass repeats
# the same steps on the first pass's routed and extracted database, so that it sizes on the routes of the first
# pass's edits and of the neighbours that their legalization moved. Ahead of it the first pass's buffers take
# the prefix trim1_ (flow/trim_names.tcl), so that the second pass can use its names.
# $(1): database in, $(2): database out, $(3): log name, $(4): a step after the copy
define trim_pass
	cp $(FLOW_BUILD)/$(1) $(FLOW_BUILD)/$(2)
	$(4)
	rm -f $(FLOW_BUILD)/9_trim_before.tcl
	ECO_STEP=extract MODE=func CORNER=slow INPUT_ODB=$(2) OUTPUT_ODB=$(2) $(OPENROAD_ROUTE) flow/eco.tcl 2>&1 | tee $(LOGS)/$(3)_extract_slow.log
	for mode in func mbist; do \
	    TRIM_STEP=size MODE=$$mode INPUT_ODB=$(2) OUTPUT_ODB=$(2) $(OPENROAD_ROUTE) flow/trim.tcl 2>&1 | tee $(LOGS)/$(3)_size_$$mode.log || exit 1; \
	done
	TRIM_STEP=edit MODE=func INPUT_ODB=$(2) OUTPUT_ODB=$(2) $(OPENROAD_ROUTE) flow/trim.tcl 2>&1 | tee $(LOGS)/$(3)_edit.log
	$(call eco_route,$(2),$(3))
endef

# The ECO's routing, antenna and report steps on a database: $(1) the database, $(2) the log name
define eco_route
	ECO_STEP=route MODE=func CORNER=slow INPUT_ODB=$(1) OUTPUT_ODB=$(1) $(OPENROAD_ROUTE) flow/eco.tcl 2>&1 | tee $(LOGS)/$(2)_route.log
	ECO_STEP=antenna MODE=func CORNER=slow INPUT_ODB=$(1) OUTPUT_ODB=$(1) $(OPENROAD_ROUTE) flow/eco.tcl 2>&1 | tee $(LOGS)/$(2)_antenna.log
	pids=; \
	{ ECO_STEP=report MODE=func CORNER=slow INPUT_ODB=$(1) OUTPUT_ODB=$(1) $(OPENROAD_ROUTE) flow/eco.tcl > $(LOGS)/$(2)_report_slow.log 2>&1 && \
	    ECO_STEP=report MODE=mbist CORNER=slow INPUT_ODB=$(1) OUTPUT_ODB=$(1) $(OPENROAD_ROUTE) flow/eco.tcl > $(LOGS)/$(2)_report_mbist.log 2>&1; } & $(BG); \
	for corner in typ fast; do \
	    ECO_STEP=report MODE=func CORNER=$$corner INPUT_ODB=$(1) OUTPUT_ODB=$(1) $(OPENROAD_ROUTE) flow/eco.tcl > $(LOGS)/$(2)_report_$$corner.log 2>&1 & $(BG); \
	done; \
	$(WAIT_ALL)
endef

$(STAMPS)/trim.$(TRIM_KEY): $(STAMPS)/skew.$(SKEW_KEY) $(call missing,$(FLOW_BUILD)/9_trim.odb)
	$(call trim_pass,9_skew.odb,9_trim.odb,9_trim)
	rm -f $(STAMPS)/trim.* && touch $@

$(STAMPS)/trim2.$(TRIM2_KEY): $(STAMPS)/trim.$(TRIM_KEY) $(call missing,$(FLOW_BUILD)/9_trim2.odb)
	$(call trim_pass,9_trim.odb,9_trim2.odb,9_trim2,INPUT_ODB=9_trim2.odb OUTPUT_ODB=9_trim2.odb $(OPENROAD) flow/trim_names.tcl 2>&1 | tee $(LOGS)/9_trim2_names.log)
	rm -f $(STAMPS)/trim2.* && touch $@

ANTENNA_ECO = INPUT_ODB=9_antenna.odb OUTPUT_ODB=9_antenna.odb $(OPENROAD_ROUTE) flow/eco.tcl
# Antenna protection at the collecting layer (flow/antenna.tcl) on the second trim pass's routed database: each SRAM input
# whose diode or driver joins above Metal2 gets its diode in the rows under its pin, and each standard-cell gate
# traced near the ratio gets one beside it. The diodes' nets are routed and extracted, the slew and capacitance
# that the diodes add are repaired with the trim's edits, and hold is repaired as in the ECO with only the changed
# pins' nets rerouted, since the SRAM inputs' new routes are shorter. A gate that
# still breaks the rule on its routed wires gets a second diode under the wire it collects, and the ECO's
# routing, antenna and report steps and a trace of the result follow, which fails where the rule does not hold.
$(STAMPS)/antenna.$(ANTENNA_KEY): $(STAMPS)/trim2.$(TRIM2_KEY) $(call missing,$(FLOW_BUILD)/9_antenna.odb)
	ANTENNA_STEP=place ANTENNA_REPORT=9_antenna_trace_before.rpt INPUT_ODB=9_trim2.odb OUTPUT_ODB=9_antenna.odb $(OPENROAD) flow/antenna.tcl 2>&1 | tee $(LOGS)/9_antenna_place.log
	ECO_STEP=route MODE=func CORNER=slow $(ANTENNA_ECO) 2>&1 | tee $(LOGS)/9_antenna_route_first.log
	pids=; \
	for corner in slow typ fast; do \
	    ECO_STEP=extract MODE=func CORNER=$$corner $(ANTENNA_ECO) > $(LOGS)/9_antenna_extract_$$corner.log 2>&1 & $(BG); \
	done; \
	$(WAIT_ALL)
	ANTENNA_STEP=electrical INPUT_ODB=9_antenna.odb OUTPUT_ODB=9_antenna.odb $(OPENROAD) flow/antenna.tcl 2>&1 | tee $(LOGS)/9_antenna_electrical.log
	for mode in func shift capture; do \
	    for corner in slow typ fast; do \
	        ECO_NETS=pins MODE=$$mode CHECK=min CORNER=$$corner ECO_STEP=repair $(ANTENNA_ECO) 2>&1 | tee $(LOGS)/9_antenna_hold_$${mode}_$$corner.log || exit 1; \
	    done; \
	done
	ANTENNA_STEP=gates INPUT_ODB=9_antenna.odb OUTPUT_ODB=9_antenna.odb $(OPENROAD) flow/antenna.tcl 2>&1 | tee $(LOGS)/9_antenna_gates.log
	$(call eco_route,9_antenna.odb,9_antenna)
	ANTENNA_STEP=trace ANTENNA_REPORT=9_antenna_trace.rpt INPUT_ODB=9_antenna.odb $(OPENROAD) flow/antenna.tcl 2>&1 | tee $(LOGS)/9_antenna_trace.log
	rm -f $(STAMPS)/antenna.* && touch $@

# The trim's edits judged in capture, on the antenna stage's routed database (flow/trim.tcl with MODE=capture).
# Capture leaves the scan enable free, so its nets switch there and sign-off judges their slew and capacitance in
# that mode, while func holds them constant: on the third repair run two scan enable buffers (sg13g2_buf_1) drove
# 321 and 340 fF at slow in capture against 300 fF, which no func session saw. Sizing in capture finds nothing
# under its target, since the scan clock is 40 ns; the edit step buffers the nets over their limit beside the
# driver. Then the ECO's routing, antenna and report steps.
$(STAMPS)/trim3.$(TRIM3_KEY): $(STAMPS)/antenna.$(ANTENNA_KEY) $(call missing,$(FLOW_BUILD)/9_trim3.odb)
	cp $(FLOW_BUILD)/9_antenna.odb $(FLOW_BUILD)/9_trim3.odb
	rm -f $(FLOW_BUILD)/9_trim_before.tcl
	ECO_STEP=extract MODE=func CORNER=slow INPUT_ODB=9_trim3.odb OUTPUT_ODB=9_trim3.odb $(OPENROAD_ROUTE) flow/eco.tcl 2>&1 | tee $(LOGS)/9_trim3_extract_slow.log
	TRIM_STEP=size MODE=capture INPUT_ODB=9_trim3.odb OUTPUT_ODB=9_trim3.odb $(OPENROAD_ROUTE) flow/trim.tcl 2>&1 | tee $(LOGS)/9_trim3_size_capture.log
	TRIM_STEP=edit MODE=capture INPUT_ODB=9_trim3.odb OUTPUT_ODB=9_trim3.odb $(OPENROAD_ROUTE) flow/trim.tcl 2>&1 | tee $(LOGS)/9_trim3_edit.log
	$(call eco_route,9_trim3.odb,9_trim3)
	rm -f $(STAMPS)/trim3.* && touch $@

$(STAMPS)/finish.$(FINISH_KEY): $(STAMPS)/trim3.$(TRIM3_KEY) $(call missing,$(FLOW_BUILD)/final/final.odb)
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/10_finish.log
	rm -f $(STAMPS)/finish.* && touch $@

# Stream, seal ring and fill
$(STAMPS)/gds.$(GDS_KEY): $(STAMPS)/finish.$(FINISH_KEY) $(call missing,$(FLOW_BUILD)/final/final.gds)
	$(PYTHON_EXE) flow/gds.py --def $(FLOW_BUILD)/final/final.def --out $(FLOW_BUILD)/final/final.gds 2>&1 | tee $(LOGS)/10_gds.log
	rm -f $(STAMPS)/gds.* && touch $@

# Hand-off views: GDS, LEF, Liberty and SPEF at each corner, netlist, the constraints of every mode, the scan chain
# description and the manifest, which fails on a missing or empty view
HANDOFF_DIR ?= $(FLOW_BUILD)/handoff
.PHONY: handoff
handoff: gds
	rm -rf $(HANDOFF_DIR)
	for corner in slow typ fast; do \
	    MODE=func CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(LOGS)/11_handoff_$$corner.log || exit 1; \
	done
	for mode in shift capture mbist; do \
	    MODE=$$mode CORNER=slow HANDOFF_DIR=$(HANDOFF_DIR) $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(LOGS)/11_handoff_$$mode.log || exit 1; \
	done
	CHAIN_FILE=$(HANDOFF_DIR)/lipari_demod_scan_chains.json $(OPENROAD) flow/chains.tcl 2>&1 | tee $(LOGS)/11_handoff_chains.log
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR)

# Skew and insertion delay of each clock tree at the slow and fast corners, on the tree stage's database with
# placement estimates, or on another database and its parasitics with CLOCK_ODB and CLOCK_SPEF
CLOCK_ODB ?= $(FLOW_BUILD)/7_hold.odb
.PHONY: clock-tree-report
clock-tree-report: cts
	status=0; \
	for corner in slow fast; do \
	    CLOCK_ODB=$(CLOCK_ODB) CLOCK_CORNER=$$corner $(OPENROAD) scripts/clock_tree_report.tcl 2>&1 | tee $(FLOW_BUILD)/clock_tree_$$corner.rpt || status=1; \
	done; \
	exit $$status

# The same report on the routed database of the last stage before the finish, with its extraction at each corner
.PHONY: clock-tree-report-routed
clock-tree-report-routed: trim3
	status=0; \
	for corner in slow fast; do \
	    CLOCK_ODB=$(FLOW_BUILD)/9_trim3.odb CLOCK_SPEF=$(FLOW_BUILD)/9_eco_$$corner.spef CLOCK_CORNER=$$corner \
	        $(OPENROAD) scripts/clock_tree_report.tcl 2>&1 | tee $(FLOW_BUILD)/clock_tree_routed_$$corner.rpt || status=1; \
	done; \
	exit $$status

check-floorplan: stitch
	FLOORPLAN_ODB=$(FLOW_BUILD)/6_stitch.odb $(OPENROAD) scripts/check_floorplan.tcl
	SCAN_ENABLE_ODB=$(FLOW_BUILD)/6_stitch.odb $(OPENROAD) scripts/check_scan_enable.tcl 2>&1 | tee $(LOGS)/6_check_scan_enable.log

layout-picture: place
	LAYOUT_ODB=$(FLOW_BUILD)/5_place.odb LAYOUT_PNG=$(FLOW_BUILD)/5_place.png $(OPENROAD) flow/layout_picture.tcl

# Congestion map of the global route, drawn under an offscreen GUI because the router's heat map needs one
congestion-map: groute
	BUILD_DIR=$(FLOW_BUILD) QT_QPA_PLATFORM=offscreen timeout 1800 openroad -no_init -no_splash -gui -threads $(NUM_CORES) flow/congestion_map.tcl 2>&1 | tee $(LOGS)/8_congestion.log
	grep -q '^congestion_map: written' $(LOGS)/8_congestion.log
	$(PYTHON_EXE) flow/congestion_picture.py $(FLOW_BUILD)/8_groute_congestion.csv $(FLOW_BUILD)/8_groute_congestion.png

# Antenna reading of the final GDS with no credit for diffusion joined above the layer judged
.PHONY: strict-antenna
strict-antenna: gds
	python3 scripts/strict_antenna.py $(FLOW_BUILD)/final/final.gds --top lipari_demod --out $(FLOW_BUILD)/strict_antenna --threads 8 2>&1 | tee $(LOGS)/12_strict_antenna.log

signoff-early: place
	signoff run signoff/lipari_demod.toml --early $(FLOW_BUILD)/5_place.odb

.PHONY: FORCE
FORCE:
include verify.mk
