# every signal port meets a buffer of its own, which timing repair may not take away: repair had folded the
# buffer of m_rec_tready into logic, and the chain ends reach scan_out straight from their flops
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set added 0

proc only_buffers {iterms io} {
  foreach iterm $iterms {
    set master [[$iterm getInst] getMaster]
    if {![string match BUF* [$master getName]] || [$iterm getIoType] ne $io} {
      return 0
    }
  }
  return 1
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk hclk}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  set io [$bterm getIoType]
  if {$io eq "INPUT" && ![only_buffers $iterms INPUT]} {
    set inner [odb::dbNet_create $block "[$net getName]_port"]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
  } elseif {$io eq "OUTPUT" && !([llength $iterms] == 1 && [only_buffers $iterms OUTPUT])} {
    if {[llength [$net getBTerms]] == 1} {
      # the port keeps its net, and so its name, so that netlist, SPEF and SDC name the same net;
      # the driver and any loads move to an inner net
      set inner [odb::dbNet_create $block "[$net getName]_inner"]
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
      }
    } else {
      # a net shared by several ports: this port gets a net of its own
      set inner $net
      set net [odb::dbNet_create $block "[$bterm getName]_port"]
      $bterm disconnect
      $bterm connect $net
    }
  } else {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$added"]
  set pin [$bterm getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  if {$io eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set_dont_touch [$buffer getName]
  incr added
}
global_connect
puts "port_buffers: $added buffers added"
