# Clock trunks
# Twice the minimum width and spacing on every clock net from the pad cell
# down to the nets that feed the leaf buffers. A net is a trunk when all of
# its loads are buffers, inverters or clock muxes.
proc mark_clock_trunks {} {
  set block [ord::get_db_block]
  set trunk_rule [$block findNonDefaultRule clock_trunk]
  if {$trunk_rule eq "NULL"} {
    create_ndr -name clock_trunk -width {*2} -spacing {*2}
    set trunk_rule [$block findNonDefaultRule clock_trunk]
  }
  set pass_cells {sg13g2_buf_* sg13g2_inv_* sg13g2_mux2_* sg13g2_slgcp_*}
  set trunk_cells {sg13g2_buf_* sg13g2_inv_* sg13g2_mux2_* sg13g2_slgcp_*}

  set pending {}
  foreach port {core_clk adc_clk spi_sclk} {
    set pad [$block findInst u_pad_$port]
    foreach iterm [$pad getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  lappend pending [[[$block findInst u_core/u_clocks/u_res_div] findITerm Q] getNet]
  set seen {}
  set trunks 0
  set leaves 0
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set all_trunk 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set is_trunk_cell 0
      foreach pattern $trunk_cells {
        if {[string match $pattern $master]} {
          set is_trunk_cell 1
        }
      }
      # a clock mux passes the clock on its data pins only
      if {[string match sg13g2_mux2_* $master] && [[$iterm getMTerm] getName] eq "S"} {
        set is_trunk_cell 0
      }
      if {!$is_trunk_cell} {
        set all_trunk 0
      }
      foreach pattern $pass_cells {
        if {[string match $pattern $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        }
      }
    }
    if {$all_trunk && $loads > 0} {
      $net setNonDefaultRule $trunk_rule
      incr trunks
    } else {
      incr leaves
    }
  }
  puts "Clock nets: $trunks trunks with the double rule, $leaves leaf nets"
}
