# one SRAM clock pin moved from its tap onto the net of the clk port, ahead of the tree
read_db $::env(DB_IN)
set block [ord::get_db_block]
set sram ""
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set sram $inst
    break
  }
}
if {$sram eq ""} {
  error "no SRAM in $::env(DB_IN)"
}
set pin [$sram findITerm clk]
$pin disconnect
$pin connect [[$block findBTerm clk] getNet]
puts "[$sram getName]/clk now on [[[$block findBTerm clk] getNet] getName]"
write_db $::env(DB_OUT)
