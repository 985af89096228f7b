# ===========================================================================
# tools.mk -- commands of the tools behind each step
# ===========================================================================

# Synthesis: gatesyn, with its own Tcl script
SYNTH        = gatesyn tools/synth.tcl

# Synthesis that keeps the units apart, for the area report alone
SYNTH_UNITS  = gatesyn tools/synth_units.tcl

# Layout: laypnr, which runs the OpenROAD scripts of flow/, with a hook of
# its own settings that the back-end stages source after loading a stage
LAYOUT       = LAYOUT_HOOK=tools/layout_hook.tcl laypnr -exit

# Pictures: OpenROAD without a display
PICTURE      = QT_QPA_PLATFORM=offscreen openroad -exit

# Parasitics of each corner: OpenROAD on the final DEF, because laypnr has
# no adjust_rc to scale an extraction, and OpenROAD can't read laypnr's odb
EXTRACT      = openroad -no_splash -exit

# Simulation and equivalence; the equivalence script writes its own job file.
# VERILATE builds a compiled two-state bench from Verilator's options.
SIMULATE     = poppy sim
VERILATE     = poppy verilate
EQUIVALENCE  = tools/equiv.sh

# Mutants of the RTL that change no port, proved on their own units
MUTANT_EQUIVALENCE = tools/mutant_equiv.sh

# Testbench checks of their own (scan shift, reset unknowns, fetch latency)
SIM_CHECK    = tools/sim_check.sh
