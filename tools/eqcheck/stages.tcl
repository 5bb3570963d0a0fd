# Synthesis again, keeping the stages

# Add -stages to the synthesis script's own call, which leaves the netlist unchanged
rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain {*}$args -stages $::env(SYNTH_STAGES)
}

source [lindex $argv 0]
