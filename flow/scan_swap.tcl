# ----------------------------------------------------------------------------
# scan_swap.tcl: flip-flops replaced by their scan twins
# ----------------------------------------------------------------------------

# The router's database cannot swap masters with more pins, so each
# DFFHQNx* is rebuilt as the SDFHx* of the same size and threshold, under
# the same name. Both hold the complement of D on QN, so the logic is unchanged.
set db          [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped     0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
    if {[regexp {^(DFF|SDF|DHL|DLL|DFFASRHQN)} $master_name]} {
      error "[$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Clock gates that synthesis inferred hold SE low, and in shift every gate
# must pass the clock, so all of them take scan_en
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
  }
}

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      incr loads [llength [$net getBTerms]]
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal]} {
          incr loads
        }
      }
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

puts "scan swap: $swapped flip-flops replaced by SDFH, $gates clock gates on scan_en"
