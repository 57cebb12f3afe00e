# A wire's signature is its opcode count and a checksum of its opcodes and
# coordinates, without the wire-type bits.
proc wire_signature {wire} {
  set sum 0
  for {set index 0} {$index < [$wire length]} {incr index} {
    set sum [expr {($sum * 31 + ([$wire getOpcode $index] & 31) * 7 + [$wire getData $index]) % 2147483647}]
  }
  return "[$wire length] $sum"
}

proc wire_length {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION} {
      set last {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {$last ne {}} {
        set length [expr {$length + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
      }
      set last [list $x $y]
    }
  }
  return $length
}
