# Register naming ahead of synthesis

# Build processes without ROMs and map arrays to flip-flops
# These run before any optimization, so that every flip-flop starts under the name of its RTL
# signal. A case table turned into a ROM gets a registered read port, which adds flip-flops
# named after the table's output (step of the CORDIC), and the memory passes reshape an array
# of shift stages (window of the detector) before mapping it, which renames its bits. The pass
# is called through yosys because Tcl's own proc command hides it.
yosys proc -norom
memory_collect
memory_map
opt_clean

# Keep the collars' own BIST stages
# Every collar registers the same sequencer outputs beside its macro, and merging the twelve
# copies into one would bring back the long nets that the stage is there to cut.
setattr -set keep 1 {*}{bank_collar$*/t:$*dff* pilot_collar$*/t:$*dff*}
