# Netlist names

# Rename every net that shares its name with an instance. The placement
# scripts name a new cell and its output net alike, which the database
# allows, but a Verilog netlist written from it declares one name twice.
proc rename_clashing_nets {} {
  set renamed 0
  foreach net [[block] getNets] {
    set name [$net getName]
    if {[[block] findInst $name] eq "NULL"} {
      continue
    }
    set new_name ${name}_net
    set suffix 0
    while {[[block] findNet $new_name] ne "NULL" || [[block] findInst $new_name] ne "NULL"} {
      incr suffix
      set new_name ${name}_net$suffix
    }
    $net rename $new_name
    incr renamed
  }
  puts "rename_clashing_nets: $renamed nets renamed"
}
