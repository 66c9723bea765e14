read_db $::env(ODB_IN)
set block [ord::get_db_block]

# Every flop takes a flat name in the style of another synthesis flow, so that none of them has an
# RTL register of the same name.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(.*)\$_\w+_$} $name -> register]} {
    $inst rename "[regsub -all {[^A-Za-z0-9]+} $register _]reg_$renamed"
    incr renamed
  }
}
puts "renamed $renamed flops"

write_db $::env(ODB_OUT)
