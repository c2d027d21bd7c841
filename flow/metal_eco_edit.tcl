# one netlist edit of a metal-only patch, with the nets it touches kept in
# ::eco_touched
# Spare cells and their tie nets are under dont_touch, which is lifted for the
# edit alone and put back after it.
set ::eco_touched [dict create]
proc eco_with_touch {objects body} {
  set held {}
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  uplevel 1 $body
  foreach object $held { $object setDoNotTouch 1 }
}

proc eco_edit {action args} {
  set block [ord::get_db_block]
  switch $action {
    create {
      odb::dbNet_create $block [lindex $args 0]
    }
    disconnect {
      lassign $args inst pin
      set cell [$block findInst $inst]
      set iterm [$cell findITerm $pin]
      set net [$iterm getNet]
      if {$net ne "NULL"} { dict set ::eco_touched [$net getName] 1 }
      eco_with_touch [list $cell $net] { $iterm disconnect }
    }
    connect {
      lassign $args inst pin net
      set target [$block findNet $net]
      if {$target eq "NULL"} { utl::error FLW 978 "the patch connects $inst/$pin to $net, which does not exist" }
      set cell [$block findInst $inst]
      eco_with_touch [list $cell $target] { [$cell findITerm $pin] connect $target }
      dict set ::eco_touched $net 1
    }
    default {
      utl::error FLW 979 "unknown patch edit $action"
    }
  }
}
