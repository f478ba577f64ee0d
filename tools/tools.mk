# Tool commands

# Synthesis
SYNTH = gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Lines of the synthesis log shown as it runs: progress, the timing estimate
# and errors
SYNTH_LOG_LINES = ^synth:|FLOW-04[0-2]|ERROR

# Reference of the RTL for the equivalence proof
SYNTH_REFERENCE = $(SYNTH) ref --top $(TOP)

# Placement and routing: the stock flow runs this in place of openroad
OPENROAD_EXE = /usr/local/bin/laypnr

# Four-state simulation
SIMULATOR = poppy sim --timescale 1ns/1ps

# The same on one thread, for runs that go side by side
SIMULATOR_ONE_THREAD = $(SIMULATOR) --threads 1 --build-threads 1

# Equivalence
EQUIVALENCE = eqcheck

include tools/eqcheck.mk

.PHONY: tool-versions
tool-versions:
	@$(SYNTH) --version
	@laypnr -version
	@poppy --version
	@$(EQUIVALENCE) --version

# Bound on the tree builder's skew, which it otherwise spends on timing
# In the 100 MHz grade the tree is also built without looking at the data
# paths: with them, the builder took clock_centre_net to nine levels and
# 2.53 ns of latency (1.96 ns at 90 MHz), and the latest register to 3.69 ns of
# insertion delay, over the 3.5 ns limit; without them it built six levels.
# The area-reduced derivative does the same: with the data paths its tree
# had eight levels below the centre buffer and the latest register 3.568 ns
# of insertion delay at ss.
# The low-power revision builds its tree without the data paths too, and marks
# its word gates as leaves of the tree for the builder (cts_leaf_gates.tcl).
# So does the six-macro derivative: built with the data paths, its trial tree
# took the mean register arrival to 4.134 ns and the latest to 4.522 ns at ss
# (run sixmacro_trial_05).
CTS_TOOL_ARGS = -max_skew 0.1 $(if $(filter 100 compact lp sixmacro,$(GRADE)),-no_timing)
CTS_LEAF_GATES_TCL = $(CURDIR)/tools/cts_leaf_gates.tcl
