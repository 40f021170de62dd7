# yosys -c flow/synth.tcl, with TOP, FILELIST and OUT_DIR in the environment
# and optionally SYNTH_OPTS (default none) for synth_ecp5
set top $::env(TOP)
set filelist $::env(FILELIST)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# primitives come from the installed yosys as black boxes
set cells_bb [file join [exec yosys-config --datdir] ecp5 cells_bb.v]
# SYNTH_PARAMS sets top-level parameters, such as the image role of a flash image
set synth_params ""
if {[info exists ::env(SYNTH_PARAMS)]} {
  set synth_params $::env(SYNTH_PARAMS)
}
yosys read_slang --empty-blackboxes -v $cells_bb -F $filelist --top $top {*}$synth_params

# registers named local_* are per-unit copies that must not be merged
yosys setattr -set keep 1 w:*.local_* w:local_* %u %ci1

set synth_opts ""
if {[info exists ::env(SYNTH_OPTS)]} {
  set synth_opts $::env(SYNTH_OPTS)
}
yosys synth_ecp5 -top $top {*}$synth_opts

yosys write_json [file join $out_dir $top.json]
yosys tee -q -o [file join $out_dir stat.txt] stat
yosys tee -q -o [file join $out_dir stat.json] stat -json
