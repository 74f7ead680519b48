# A copy of a layout (BAD_IN) with one fault of the kind BAD_KIND, written to BAD_OUT, for the target checks to fail on
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

read_lef $tech_lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(BAD_IN)

set db [ord::get_db]
set block [ord::get_db_block]
set kind $::env(BAD_KIND)

proc logic_cells {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE" && ![string match DECAP* [$master getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# first flop of a scan chain, and the flop that drives its scan output
proc chain_ends {chain} {
  global block
  set first ""
  foreach iterm [[[$block findBTerm "scan_in\[$chain\]"] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set first [$iterm getInst]
    }
  }
  # back through any buffers that repair put ahead of the scan output
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set last ""
  while {$last eq "" && $net ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {[$driver findITerm QN] ne "NULL"} {
      set last $driver
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  return [list $first $last]
}

switch $kind {
  outline {
    # the outline of before the freeze, 474.768 x 92.880 um, about 5.11:1
    set dbu [$block getDbUnitsPerMicron]
    set die [odb::Rect]
    $die init 0 0 [expr {round(474.768 * $dbu)}] [expr {round(92.880 * $dbu)}]
    $block setDieArea $die
    puts "die area set to 474.768 x 92.880 um"
  }
  utilisation {
    # every other gate taken out, buffers and flops kept so that the chains stay whole
    set removed 0
    set index 0
    foreach inst [logic_cells] {
      if {[incr index] % 2 == 0 && ![[$inst getMaster] isSequential] && ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    puts "removed $removed cells"
  }
  slvt {
    # LVT and RVT cells turned SLVT until 40% of the cells are
    set cells [logic_cells]
    set wanted [expr {int(0.4 * [llength $cells])}]
    set swapped 0
    foreach inst $cells {
      if {$swapped >= $wanted} {
        break
      }
      set name [[$inst getMaster] getName]
      if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
        set twin [$db findMaster ${stem}SL]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
          incr swapped
        }
      }
    }
    puts "swapped $swapped of [llength $cells] cells to SLVT"
  }
  pins {
    # one PHY pin moved to the north edge, another dropped to M4 where it stands
    set bterm [$block findBTerm "phy_main_data\[0\]"]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [$box getTechLayer]
    set bpin [lindex [$bterm getBPins] 0]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    set core [$block getCoreArea]
    set depth [expr {[$box yMax] - [$box yMin]}]
    odb::dbBox_create $bpin $layer [$box xMin] [expr {[$core yMax] - $depth}] [$box xMax] [$core yMax]
    $bpin setPlacementStatus PLACED

    set bterm [$block findBTerm "phy_main_data\[1\]"]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[$block getTech] findLayer M4] {*}$bounds
    $bpin setPlacementStatus PLACED
    puts "moved phy_main_data\[0\] north and phy_main_data\[1\] to M4"
  }
  chains {
    # chain 17 hung behind chain 16, so that chain 16 runs long and ends on the wrong port
    lassign [chain_ends 16] - last
    lassign [chain_ends 17] first -
    [$first findITerm SI] disconnect
    [$first findITerm SI] connect [[$last findITerm QN] getNet]
    puts "chain 17 from [$first getName] now follows [$last getName]"
  }
  clock {
    # the input registers of lane 3's PHY data pins clocked through eight more buffers
    set registers {}
    foreach bus {phy_main_data phy_eye_data} {
      for {set bit [expr {3 * 72}]} {$bit < 4 * 72} {incr bit} {
        set net [[$block findBTerm "$bus\[$bit\]"] getNet]
        set register ""
        for {set step 0} {$step < 8 && $register eq ""} {incr step} {
          set output ""
          foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
              continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
              set register $inst
              break
            }
            set output [$inst findITerm Y]
          }
          if {$register eq "" && $output ne ""} {
            set net [$output getNet]
          }
        }
        if {$register ne ""} {
          lappend registers $register
        }
      }
    }
    set first [lindex $registers 0]
    lassign [$first getLocation] x y
    set previous [[$first findITerm CLK] getNet]
    set buffer [$db findMaster BUFx12f_ASAP7_75t_R]
    for {set index 0} {$index < 8} {incr index} {
      set inst [odb::dbInst_create $block $buffer "bad_clock_buffer_$index"]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $previous
      set previous [odb::dbNet_create $block "bad_clock_net_$index"]
      $previous setSigType CLOCK
      [$inst findITerm Y] connect $previous
    }
    foreach register $registers {
      set clock_pin [$register findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $previous
    }
    puts "eight buffers ahead of [llength $registers] registers, the first [$first getName]"

    # and the first SRAM's clock gate at the smallest drive
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
        $gate swapMaster [$db findMaster ICGx1_ASAP7_75t_L]
        puts "[$gate getName] of [$inst getName] swapped to ICGx1"
        break
      }
    }
  }
  default {
    puts "unknown fault $kind"
    exit 1
  }
}

write_def $::env(BAD_OUT)
