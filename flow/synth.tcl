# ==============================================================================
# synth.tcl : stock synthesis, register arrays mapped word by word
# ==============================================================================

# Register arrays
#
# Unpacked arrays are mapped to flops right after elaboration. Left to the
# coarse memory passes, adjacent words are joined into one wide word under the
# first word's name (write_slot[0][0] to [0][95] for a 30 x 6 line), and the
# RTL comparison can no longer pair them. The proc must exist before the stock
# script runs, because its yosys -import skips names already taken.
proc hierarchy {args} {
    yosys hierarchy {*}$args
    yosys memory_collect
    yosys memory_map
}

source $::env(SCRIPTS_DIR)/synth.tcl
