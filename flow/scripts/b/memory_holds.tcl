# Delay cells in front of each memory's inputs

# Walks back from every signal input of a memory through buffers and delay
# cells, counting the hold cells (named hold*) on the way, and the inputs
# that have one or more.
proc memory_hold_cells {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set cells {}
    set pins 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      if {[string match *_CLK [[$iterm getMTerm] getName]]} {
        continue
      }
      set net [$iterm getNet]
      set found 0
      while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set cell [$driver getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$cell getMaster] getName]]} {
          break
        }
        if {[string match hold* [file tail [$cell getName]]]} {
          dict set cells [$cell getName] 1
          set found 1
        }
        set net [[$cell findITerm A] getNet]
      }
      incr pins $found
    }
    dict set result [$inst getName] [list [dict size $cells] $pins]
  }
  return $result
}

proc write_memory_hold_cells {file} {
  set handle [open $file w]
  puts $handle "memory\thold_cells\tinputs"
  dict for {memory counts} [memory_hold_cells] {
    puts $handle "$memory\t[join $counts \t]"
  }
  close $handle
}
