# Synthesis with gatesyn
set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

# Read libraries and wire figures
set_thread_count $::env(SYNTH_THREADS)
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# Bar cells the layout adds or never wants
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the text
# Signoff's RTL check pairs registers by name, so constant and duplicate
# registers must stay, and none may hold its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources of the file lists
set sources {}
foreach list $::env(SYNTH_FILELISTS) {
  set channel [open $list]
  foreach line [split [read $channel] "\n"] {
    set line [string trim [regsub {(//|#).*$} $line ""]]
    if {$line eq ""} continue
    set line [regsub -all {\$\{?(\w+)\}?} $line {$::env(\1)}]
    lappend sources [subst -nocommands -nobackslashes $line]
  }
  close $channel
}
read_rtl -top $top {*}$sources

# Constrain and build
if {$::env(SYNTH_RESETS) ne ""} {
  set_reset_inputs $::env(SYNTH_RESETS)
}
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
# A level may ask for more effort than the default
set effort {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  set effort [list -effort $::env(SYNTH_EFFORT)]
}
synthesize -stages $out_dir/stages {*}$effort

# Report and write
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 4 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
