# extraction as the sign-off does it
# setRC.tcl gives Via1 to Via4 2 ohm for the estimates, a tenth of the kit's 20 ohm, and that also reaches the
# extraction. The cut layers therefore take the kit LEF's resistances first.
set kit_lef [open $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
set layer ""
while {[gets $kit_lef line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> layer]} continue
  if {[regexp {^END\s} $line]} { set layer "" }
  if {$layer ne "" && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms] && [[$tech findLayer $layer] getType] eq "CUT"} {
    [$tech findLayer $layer] setResistance $ohms
  }
}
close $kit_lef

# The extraction is nominal. The slow and fast scenes read copies with its capacitance scaled by
# EXTRACT_CAP_SCALE, which are the max and min RC that the sign-off times against.
proc read_corner_spefs {nominal} {
  set in [open $nominal]
  set text [read $in]
  close $in
  foreach corner {slow fast} scale $::env(EXTRACT_CAP_SCALE) {
    set file [file rootname $nominal].$corner.spef
    set out [open $file w]
    puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $out
    foreach mode {func shift} { read_spef -corner ${mode}_$corner $file }
  }
}
