# Kit Liberty of one corner, for the flat timing and the hand-off views

# The kit's clock gates pass the falling edge of GCLK only under the condition
# ENA or SE. Where case analysis holds SE at 1 (scan shift), the timer then
# passes no edge at all and leaves every gated register unclocked. A run-time
# copy of the sequential view without that condition, written to copies,
# serves in its place. The memories have a typical view only, which serves at
# every corner. The caller defines need_file.
proc read_kit_liberty { corner copies } {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  file mkdir $copies
  foreach vt {L R SL} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty [need_file $lib_dir/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_$date.lib.gz]
    }
    set path [need_file $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib]
    set source [open $path]
    set text [read $source]
    close $source
    regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set copy $copies/[file tail $path]
    set target [open $copy w]
    puts -nonewline $target $text
    close $target
    read_liberty $copy
  }
  foreach memory {fakeram7_256x34 fakeregfile_128x64} {
    read_liberty [need_file $lib_dir/$memory.lib]
  }
}
