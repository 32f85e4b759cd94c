lib_dir := $(FLOW_HOME)/platforms/asap7/lib/NLDM
macro_libs := $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(lib_dir)/$(macro).lib)
icg_model := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# commands that the machine image provides
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck

# synthesis
SYNTH = gatesyn tools/synth.tcl

# the summary line of a synthesis log: cells, registers, area and the estimated clock
synth_summary = grep -h 'FLOW-040' $(1)

# place and route
# The clock tree and finishing scripts read laypnr's own options from the hook.
PNR = PELMO_LAYOUT_OPTIONS=tools/layout_options.tcl laypnr -exit -no_init -threads $(THREADS)

# The placement hook names laypnr's own checks, and --no-guess stops at a constraint that names
# nothing. STA-9764 (unconstrained endpoints) is left to the hook, which accepts the reset
# synchronizer's input under its set_max_delay.
PNR_PLACE = laypnr --run-record $(1) --no-guess --allow STA-9764 -exit -no_init -threads $(THREADS) \
  -log $(2) tools/place_checks.tcl

# tap cells have no function and no Liberty view
pnr_netlist = printf 'write_verilog -remove_cells {TAPCELL_ASAP7_75t_*} %s\n' $(2) > $(2).tcl && \
  laypnr -exit -no_init -db $(1) $(2).tcl

# simulation
SIM = poppy sim --threads 4 --timescale 1ns/1ps --top pelmo_mmp_tb $(icg_model)

# gate-level simulation for the scan and reset checks
# Cell models come from the slow-corner Liberty, without delays. Clock gates get none from the
# model writer, so scripts/clock_gate_models.py adds them.
check_libs := $(foreach vt,R L SL,$(lib_dir)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(lib_dir)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib.gz)))
CELL_MODELS = gatesyn models $(foreach lib,$(check_libs),--lib $(lib)) -o
CHECK_SIM = poppy sim --threads 3 --timescale 1ns/1ps -nospecify --top

# equivalence
# scan_out has no function with scan_en low, so it leaves the reference here and the netlist
# in tools/drop_port.py
EQ_REF = gatesyn ref --top pelmo_mmp --lib $(lib_dir)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(foreach lib,$(macro_libs),--lib $(lib)) --remove-port scan_out
EQ = eqcheck --config
EQ_JOB = tools/eqcheck.yaml

# the proof of a mutant: four threads, so that two run side by side, and a 600-second budget
EQ_MUTANT_JOB = tools/eqcheck_mutant.yaml

# the first point at which a proof found the two designs apart, a port or a macro pin
eq_first_difference = sed -n 's/.*Found difference for PO: \([^ ]*\).*/\1/p' $(1) | head -n 1

# equivalence of a netlist with its RTL
# $(1) netlist, $(2) RTL files, $(3) the synthesis stages that guide the proof, $(4) working
# folder, a real path. The last line of the log gives the verdict.
prove_equal = rm -rf $(4) && mkdir -p $(4)/in && \
  { $(EQ_REF) -G NUM_BANKS=$(NUM_BANKS) --findings $(4)/in/ref.findings -o $(4)/in/ref.v $(2) \
      > $(4)/ref.out 2>&1 || { tail -n 20 $(4)/ref.out; exit 1; }; } && \
  python3 tools/drop_port.py $(1) $(4)/in/net.v scan_out && \
  cp -r $(3) $(4)/in/stages && \
  sed 's|@LIB_DIR@|$(lib_dir)|' $(EQ_JOB) > $(4)/job.yaml && \
  cd $(4) && $(EQ) job.yaml > equivalence.out 2>&1

# the same proof on a mismatched pair, which must not pass
# Exit 1 (not equivalent) or 2 (no answer) is taken as the expected failure; a pass, a refused
# job or a tool that could not run fails this check.
prove_unequal = if $(call prove_equal,$(1),$(2),$(3),$(4)); then status=0; else status=$$?; fi; \
  tail -n 1 $(4)/equivalence.out; \
  [ $$status -eq 1 ] || [ $$status -eq 2 ] || { echo "the mismatched pair ended with exit $$status"; exit 1; }

# the same proof on a netlist with a planted difference, which must end not equivalent (exit 1)
# with a counterexample: the report's first difference names a port, its frame and the inputs
prove_different = if $(call prove_equal,$(1),$(2),$(3),$(4)); then status=0; else status=$$?; fi; \
  tail -n 1 $(4)/equivalence.out; \
  [ $$status -eq 1 ] || { echo "the planted difference ended with exit $$status, not 1"; exit 1; }; \
  python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
    differences = report.get("comparison", {}).get("differences") or sys.exit("no difference in " + sys.argv[1]); \
    first = differences[0]; \
    (report["verdict"] == "NOT-EQUIVALENT" and first.get("witness") and first.get("frames")) \
      or sys.exit("no counterexample in " + sys.argv[1]); \
    print("counterexample: %s differs in frame %d, reset included (%d inputs given)" \
      % (first["golden"], first["frames"], len(first["witness"])))' $(4)/report.json

# the simulator's line for a failed immediate assertion at FILE:LINE, $(1) the log, $(2) FILE:LINE
assertion_failed = grep -m 1 -F '$(2): [ProcAssertFail] immediate assertion failed' $(1)
