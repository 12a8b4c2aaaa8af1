# Parasitics of a routed block for the hand-off, one file a corner: the
# kit's maximum rules at slow, nominal at typical and minimum at fast.
read_db $::env(DATABASE)

set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
foreach {corner set} {slow max typ nom fast min} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rules/ihp-sg13g2.$set.magic.rules
  write_spef $::env(SPEF)_$corner.spef
}
