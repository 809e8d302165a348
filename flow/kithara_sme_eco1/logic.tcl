# Counter-read ECO logic

set db [ord::get_db]
set block [ord::get_db_block]
source [file join $::env(FLOW_DIR) patch.tcl]

# Note a net whose pins change, so that it is routed again.
proc touch {net} {
  dict set ::touched [$net getName] 1
}

# Give the net that a patch token names, making new nets as they are first named.
proc patch_net {token} {
  set block [ord::get_db_block]
  lassign $token kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "the patch names $name, which the layout lacks"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        if {[lsearch -exact $::new_registers $name] < 0} {
          error "$name/$pin has no net"
        }
        set net [odb::dbNet_create $block ${::eco_prefix}_q_[llength $::new_outputs]]
        $iterm connect $net
        lappend ::new_outputs $net
      }
    }
    port {
      set net [[$block findBTerm $name] getNet]
    }
    default {
      error "unknown patch token $token"
    }
  }
  touch $net
  return $net
}

set touched [dict create]
set new_cells {}
set new_registers {}
set new_outputs {}
set changed_registers {}

# Make the new registers as scan flops of the same drive and threshold, as the flow's
# scan swap does, so that the design stays fully scanned.
foreach register $patch_registers {
  lassign $register kind name master
  if {$kind ne "new"} {
    continue
  }
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
    error "no scan twin for $name ($master)"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  lappend new_registers $name
  lappend new_cells $inst
}
puts "made [llength $new_registers] scan flops"

# Make the copied gates.
foreach gate $patch_gates {
  lassign $gate name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach pin $pins {
    lassign $pin pin_name token
    [$inst findITerm $pin_name] connect [patch_net $token]
  }
  lappend new_cells $inst
}
puts "made [llength $patch_gates] gates"

# Feed each new register, and move each changed one onto its new cone.
set old_inputs {}
foreach register $patch_registers {
  lassign $register kind name master token
  set iterm [[$block findInst $name] findITerm D]
  if {$kind eq "changed"} {
    set old [$iterm getNet]
    $iterm disconnect
    lappend old_inputs $old
    touch $old
    lappend changed_registers $name
  }
  $iterm connect [patch_net $token]
}
puts "fed [llength $new_registers] new and [llength $changed_registers] changed registers"

# Sweep the gates that the changed registers no longer read, back to the first net that
# still has loads.
set removed_cells {}
set names [lmap net $old_inputs {$net getName}]
while {[llength $names]} {
  set next {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [net_loads $net]] || [llength [$net getBTerms]]} {
      continue
    }
    set driver [net_driver $net]
    set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    if {$inst eq "NULL" || [$inst isBlock] || [string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] eq "SIGNAL"} {
        touch $input
        lappend next [$input getName]
      }
    }
    set box [$inst getBBox]
    lappend removed_cells [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] \
      [$inst getOrient]]
    dict unset touched $name
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set names $next
}
puts "swept [llength $removed_cells] gates that nothing reads"
