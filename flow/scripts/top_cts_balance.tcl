set build $::env(TOP_BUILD)
set input_db $build/cts/4_0_slew_5.odb
set corners {slow fast}
source flow/scripts/top_cts_open.tcl

# BRANCHES AT SS AND FF
# The free ck_quarter registers' tree is longer in wire than the gated trees, so its delay scales
# less from SS to FF, and the slew passes split leaves after the tree session balanced the
# branches at SS. With both corners loaded, the divided clocks' latencies mix the corners, but the
# difference between two branches below the one gate is each corner's own, so the padding is
# chosen here against both.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set before {}
foreach corner $corners {
  dict set before $corner [branch_means $corner]
}
set cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
           BUFx12f_ASAP7_75t_L}
set buffers [balance_branches $corners $cells 10.0]
detailed_placement
estimate_parasitics -placement

set record [open $build/reports/cts_clocks.txt a]
foreach corner $corners {
  foreach label {before after} means [list [dict get $before $corner] [branch_means $corner]] {
    set line [format "  %s, ck_quarter branches %s the balance:" $corner $label]
    dict for {branch entry} $means {
      append line [format " %s mean %.1f ps (%d registers, %.1f to %.1f)" $branch {*}$entry]
    }
    puts $record [format "%s, spread %.1f ps" $line [branch_spread $means]]
  }
}
puts $record "  balance buffers at SS and FF: [lmap buffer $buffers {[$buffer getMaster] getName}]"
close $record

write_db $build/cts/4_0_slew.odb
