# M8 and M9 resistance
# The platform leaves both layers without resistance, and the drop analysis of the final report
# stops on the mesh there. The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Nets that share their name with an instance
# The trunk script names each trunk buffer's net after the buffer, and a Verilog netlist cannot
# hold a wire and a cell of one name: yosys stopped on the final netlist of top-route-2. Such
# nets take the suffix _net here, before the final database, netlist and SPEF are written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] != "NULL" } {
    if { ![$net rename ${name}_net] } {
      utl::error FLW 994 "Final report: net $name cannot take the name ${name}_net."
    }
    incr renamed
  }
}
puts "Final report: $renamed nets renamed apart from instances of the same name"
