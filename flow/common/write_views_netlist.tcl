# The hand-off netlist keeps the antenna diodes, which the flow's own final
# netlist leaves out with the other physical-only cells. The extracted SPEF
# lists their pins and their coupling, and a netlist without them drops both
# when the two are read together. Fill, decap and tap cells still go.
read_db $::env(DATABASE)

set removed {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {$type != "CORE_ANTENNACELL" && ([string match "CORE_*" $type] && $type != "CORE"
        || [string match "ENDCAP*" $type] || $type == "COVER" || $type == "RING")} {
      lappend removed [$master getName]
    }
  }
}
puts "left out of the netlist: [lsort $removed]"
write_verilog -remove_cells $removed $::env(NETLIST)
