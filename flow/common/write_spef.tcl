# Parasitics of a routed block for the hand-off, one file a corner, made the
# way sign-off makes its own: one extraction with the kit's pattern rules,
# and the capacitance then scaled by 1.12 at slow and 0.88 at fast. The kit's
# min, nom and max rules for the extractor read about 2.8 times the wire
# capacitance of the pattern rules, so they are not used here.
if {[info exists ::env(DEF)]} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
} else {
  read_db $::env(DATABASE)
}

# CUT RESISTANCE

# The database holds a tenth of the technology LEF's resistance for Via1 to
# TopVia2, so each cut layer takes the LEF's figure again before extraction,
# as in sign-off.
set file [open $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef r]
set layer ""
set cut 0
set cuts 0
while {[gets $file line] >= 0} {
  if {[regexp {^LAYER (\S+)} $line - name]} {
    set layer $name
    set cut 0
  } elseif {[regexp {^\s+TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s+RESISTANCE ([0-9.]+) ;} $line - ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    incr cuts
  } elseif {[regexp {^END } $line]} {
    set cut 0
  }
}
close $file
puts "cut resistance from the technology LEF on $cuts layers"
if {$cuts == 0} {
  error "no cut resistance found in the technology LEF"
}

# EXTRACTION

set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
write_spef $::env(SPEF)_typ.spef

# CORNER SCALING

# Every capacitance in the file is counted in its capacitance unit, so each
# corner is the typical file with that unit scaled.
set file [open $::env(SPEF)_typ.spef r]
set typical [read $file]
close $file
if {![regexp -line {^\*C_UNIT 1 PF$} $typical]} {
  error "the extracted SPEF has no capacitance unit of 1 PF to scale"
}

foreach {corner scale} {slow 1.12 fast 0.88} {
  regsub -line {^\*C_UNIT 1 PF$} $typical "*C_UNIT $scale PF" scaled
  set file [open $::env(SPEF)_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
}
