# ==============================================================================
# checks.mk            Flat timing, Gray bus and clock tree checks
# ==============================================================================

TIMING_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TIMING_DIR  := $(TIMING_ROOT)/build/checks/timing
TIMING_STA  := sta -no_init -no_splash -exit

.PHONY: flat-timing gray-spread clock-skew check-timing-scripts-bad timing-views ready-trace

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

TIMING_CELLS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
TIMING_SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
TIMING_SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
                RM_IHPSG13_1P_256x64_c2_bm_bist

TIMING_LIBS_slow := $(TIMING_CELLS)/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(foreach s,$(TIMING_SRAMS),$(TIMING_SRAM)/$(s)_slow_1p08V_125C.lib)
TIMING_LIBS_fast := $(TIMING_CELLS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $(foreach s,$(TIMING_SRAMS),$(TIMING_SRAM)/$(s)_fast_1p32V_m55C.lib)

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------

# final: the routed levels with extracted SPEF, one file per corner.
# estimated: netlists and placement-estimated SPEF written here from the
# databases of TIMING_STAGE, for work before routing.
TIMING_INPUTS   ?= final
TIMING_STAGE    ?= 4_4_shift_slow
TIMING_VIEW_DIR := $(TIMING_DIR)/views/$(TIMING_STAGE)
TIMING_VIEWS    :=
TIMING_RUN      := $(TIMING_DIR)/final

ifeq ($(TIMING_INPUTS),estimated)
TIMING_LANE_NETLIST    ?= $(TIMING_VIEW_DIR)/ior_lane.v
TIMING_TOP_NETLIST     ?= $(TIMING_VIEW_DIR)/ior_top.v
TIMING_LANE_SPEF_slow  ?= $(TIMING_VIEW_DIR)/ior_lane.slow.spef
TIMING_LANE_SPEF_fast  ?= $(TIMING_VIEW_DIR)/ior_lane.fast.spef
TIMING_TOP_SPEF_slow   ?= $(TIMING_VIEW_DIR)/ior_top.slow.spef
TIMING_TOP_SPEF_fast   ?= $(TIMING_VIEW_DIR)/ior_top.fast.spef
TIMING_VIEWS           := timing-views
TIMING_RUN             := $(TIMING_DIR)/estimated_$(TIMING_STAGE)
else
TIMING_LANE_NETLIST    ?= $(TIMING_ROOT)/build/flow/ior_lane/stages/6_final.v
TIMING_TOP_NETLIST     ?= $(TIMING_ROOT)/build/flow/ior_top/stages/6_final.v
TIMING_LANE_SPEF_slow  ?= $(TIMING_ROOT)/build/flow/ior_lane/stages/6_final_slow.spef
TIMING_LANE_SPEF_fast  ?= $(TIMING_ROOT)/build/flow/ior_lane/stages/6_final_fast.spef
TIMING_TOP_SPEF_slow   ?= $(TIMING_ROOT)/build/flow/ior_top/stages/6_final_slow.spef
TIMING_TOP_SPEF_fast   ?= $(TIMING_ROOT)/build/flow/ior_top/stages/6_final_fast.spef
endif

timing-views: $(foreach level,ior_lane ior_top,$(foreach corner,slow fast, \
                $(TIMING_VIEW_DIR)/$(level).$(corner).spef))

# The slow session also writes the netlist.
$(TIMING_VIEW_DIR)/%.v: $(TIMING_VIEW_DIR)/%.slow.spef
	test -s $@

$(TIMING_VIEW_DIR)/%.slow.spef $(TIMING_VIEW_DIR)/%.fast.spef: \
    $(TIMING_ROOT)/build/flow/%/stages/$(TIMING_STAGE).odb $(TIMING_ROOT)/scripts/flat_views.tcl
	@mkdir -p $(TIMING_VIEW_DIR)
	for corner in slow fast; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(TIMING_VIEW_DIR) \
	    $(MAKE) -f $(TIMING_ROOT)/flow/level.mk LEVEL=$* NUM_CORES=2 run DB=$< \
	    SCRIPT=$(TIMING_ROOT)/scripts/flat_views.tcl > $(TIMING_VIEW_DIR)/$*.$$corner.log 2>&1 || \
	    { tail -n 20 $(TIMING_VIEW_DIR)/$*.$$corner.log; exit 1; }; \
	done

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

# One sta session: script, corner, mode, report folder and settings that
# replace the inputs. The folder starts empty and keeps the exit code.
timing_session = rm -rf $(4) && mkdir -p $(4) && \
  FLAT_CORNER=$(2) FLAT_MODE=$(3) FLAT_REPORTS=$(4) FLAT_LIBS="$(TIMING_LIBS_$(2))" \
  FLAT_TOP_NETLIST=$(TIMING_TOP_NETLIST) FLAT_LANE_NETLIST=$(TIMING_LANE_NETLIST) \
  FLAT_TOP_SPEF=$(TIMING_TOP_SPEF_$(2)) FLAT_LANE_SPEF=$(TIMING_LANE_SPEF_$(2)) \
  FLAT_SDC=$(TIMING_ROOT)/constraints/ior_top.$(3).sdc $(5) \
  $(TIMING_STA) $(TIMING_ROOT)/scripts/$(1).tcl > $(4)/session.log 2>&1; \
  echo $$? > $(4)/exit_code

# Two sessions at once, each given as: script corner mode folder
timing_pair = \
  ( $(call timing_session,$(word 1,$(1)),$(word 2,$(1)),$(word 3,$(1)),$(word 4,$(1)),$(5)) ) & \
  ( $(call timing_session,$(word 1,$(2)),$(word 2,$(2)),$(word 3,$(2)),$(word 4,$(2)),$(6)) ) & \
  wait;

# Each session's last lines, and a failure if any session failed
timing_verdict = \
  status=0; \
  for folder in $(1); do \
    echo "--- $$folder"; \
    grep -v "^Warning" $$folder/session.log | tail -n $(2); \
    test "$$(cat $$folder/exit_code)" = 0 || status=1; \
  done; \
  exit $$status

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

TIMING_FLAT_FOLDERS := $(foreach corner,slow fast,$(foreach mode,func shift,$(TIMING_RUN)/flat/$(corner)_$(mode)))

flat-timing: $(TIMING_VIEWS)
	@$(call timing_pair,flat_timing slow func $(TIMING_RUN)/flat/slow_func,flat_timing slow shift $(TIMING_RUN)/flat/slow_shift)
	@$(call timing_pair,flat_timing fast func $(TIMING_RUN)/flat/fast_func,flat_timing fast shift $(TIMING_RUN)/flat/fast_shift)
	@$(call timing_verdict,$(TIMING_FLAT_FOLDERS),30)

gray-spread: $(TIMING_VIEWS)
	@$(call timing_pair,gray_spread slow func $(TIMING_RUN)/gray/slow,gray_spread fast func $(TIMING_RUN)/gray/fast)
	@$(call timing_verdict,$(TIMING_RUN)/gray/slow $(TIMING_RUN)/gray/fast,30)

clock-skew: $(TIMING_VIEWS)
	@$(call timing_pair,clock_skew slow func $(TIMING_RUN)/clocks/slow,clock_skew fast func $(TIMING_RUN)/clocks/fast)
	@$(call timing_verdict,$(TIMING_RUN)/clocks/slow $(TIMING_RUN)/clocks/fast,40)

# ------------------------------------------------------------------------------
# Ready crossings, routed layers
# ------------------------------------------------------------------------------

TIMING_TOP_DB      ?= $(TIMING_ROOT)/build/flow/ior_top/stages/6_final.odb
TIMING_UNROUTED_DB ?= $(TIMING_ROOT)/build/flow/ior_top/stages/4_4_shift_slow.odb

# One trace of the DR-8 ready nets: database, log folder, report. The report
# is written only once every net has traced.
trace_session = rm -rf $(2) $(3) && mkdir -p $(2) && \
  TRACE_DB=$(1) TRACE_PORTS="a_ready b_ready" \
  TRACE_REGISTERS="u_drain.ready_a_centre* u_drain.ready_b_centre*" TRACE_REPORT=$(3) \
  openroad -threads 1 -no_init -no_splash -exit $(TIMING_ROOT)/scripts/ready_trace.tcl > $(2)/session.log 2>&1; \
  echo $$? > $(2)/exit_code

ready-trace:
	@$(call trace_session,$(TIMING_TOP_DB),$(TIMING_DIR)/ready_trace,$(TIMING_DIR)/ready_trace.rpt)
	@$(call timing_verdict,$(TIMING_DIR)/ready_trace,70)
	test -s $(TIMING_DIR)/ready_trace.rpt

# ------------------------------------------------------------------------------
# Damaged inputs
# ------------------------------------------------------------------------------

# Each script must fail on its damaged input, and for the planted reason:
#   flat_timing    lane SPEF missing
#   flat_timing    a_ready crossing nets at 5 kohm per resistor, DR-8 crossing negative
#   gray_spread    time_gray[7] inside the partition at 250 kohm, spread over 2.0 ns
#   clock_skew     a delay cell in place of a receive tree buffer
#   flat_timing    top constraints naming a port that does not exist
#   ready_trace    a top database from before routing
TIMING_BAD := $(TIMING_RUN)/bad
TIMING_CASES := $(TIMING_ROOT)/tests/cases

timing_expect = \
  if [ "$$(cat $(1)/exit_code)" = 0 ]; then echo "$(2) passed its damaged input"; status=1; \
  elif ! grep -Eq '$(3)' $(1)/session.log; then echo "$(2) failed, but not on: $(3)"; status=1; \
  else echo "$(2) failed as planted: $$(grep -E '$(3)' $(1)/session.log | head -n 1)"; fi;

check-timing-scripts-bad: $(TIMING_VIEWS)
	@mkdir -p $(TIMING_BAD)
	tclsh $(TIMING_CASES)/spef_slow_net.tcl $(TIMING_TOP_SPEF_slow) $(TIMING_BAD)/top_ready.spef 'a_ready_crossing*' 5
	tclsh $(TIMING_CASES)/spef_slow_net.tcl $(TIMING_LANE_SPEF_slow) $(TIMING_BAD)/lane_gray.spef 'time_gray[7]' 250
	tclsh $(TIMING_CASES)/netlist_slow_clock_buffer.tcl $(TIMING_LANE_NETLIST) $(TIMING_BAD)/lane_clock.v \
	  'clkbuf_1_*_rx_clock_regs' sg13g2_dlygate4sd3_1
	sed -f $(TIMING_CASES)/sdc_missing_port.sed $(TIMING_ROOT)/constraints/ior_top.func.sdc > $(TIMING_BAD)/ior_top.func.sdc
	! cmp -s $(TIMING_ROOT)/constraints/ior_top.func.sdc $(TIMING_BAD)/ior_top.func.sdc
	@$(call timing_pair,flat_timing slow func $(TIMING_BAD)/flat_ready,gray_spread slow func $(TIMING_BAD)/gray_bit,,,FLAT_TOP_SPEF=$(TIMING_BAD)/top_ready.spef,FLAT_LANE_SPEF=$(TIMING_BAD)/lane_gray.spef)
	@$(call timing_pair,flat_timing slow func $(TIMING_BAD)/flat_no_spef,clock_skew slow func $(TIMING_BAD)/clock_buffer,,,FLAT_LANE_SPEF=$(TIMING_BAD)/missing.spef,FLAT_LANE_NETLIST=$(TIMING_BAD)/lane_clock.v)
	@$(call timing_session,flat_timing,slow,func,$(TIMING_BAD)/flat_sdc,FLAT_SDC=$(TIMING_BAD)/ior_top.func.sdc)
	@$(call trace_session,$(TIMING_UNROUTED_DB),$(TIMING_BAD)/ready_trace,$(TIMING_BAD)/ready_trace/ready_trace.rpt)
	@status=0; \
	$(call timing_expect,$(TIMING_BAD)/flat_no_spef,flat_timing,^FAIL input FLAT_LANE_SPEF is missing) \
	$(call timing_expect,$(TIMING_BAD)/flat_ready,flat_timing,^DR-8 ready a crossing +-[0-9]) \
	$(call timing_expect,$(TIMING_BAD)/gray_bit,gray_spread,^2 +time .* ([2-9]|[1-9][0-9])\.[0-9]+ +FAIL$$) \
	$(call timing_expect,$(TIMING_BAD)/clock_buffer,clock_skew,^u_lane2 rx sinks .* FAIL) \
	$(call timing_expect,$(TIMING_BAD)/flat_sdc,flat_timing,^FAIL constraints .* objects not found) \
	$(call timing_expect,$(TIMING_BAD)/ready_trace,ready_trace,^FAIL a_ready has no routed wire) \
	exit $$status
