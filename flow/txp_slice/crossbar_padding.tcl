# ============================================================================
# crossbar_padding.tcl  Room between the first cells of the drain crossbar
# ============================================================================

# The eight banks' 512 read data nets fan out to some 4,100 AND-OR cells, the
# first level of the drain crossbar, which the placer packs between the bank
# columns. In run S08 every one of those nets and their 6,800 sink pins met
# in one region (x 50 to 80 um, y 40 to 85 um), and detailed routing stalled
# there on M2 and M3 end-of-line and short violations at the cells' pins.
# Detailed placement leaves CROSSBAR_PAD_SITES free sites on each side of
# those cells. Global placement ignores instance padding once the ports are
# buffered, so the padding is set in detailed placement's own session.

set block [ord::get_db_block]
set pad $::env(CROSSBAR_PAD_SITES)
set cells [dict create]
set nets 0
foreach net [$block getNets] {
  if { ![string match {u_tbuf.gen_bank*u_sram.read_data*} [$net getName]] } {
    continue
  }
  incr nets
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      dict set cells [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}
if { $nets != 512 } {
  utl::error FLW 970 "Crossbar padding: expected 512 bank read data nets, found $nets."
}
dict for {name inst} $cells {
  dpl::set_padding_inst $inst $pad $pad
}
utl::info FLW 971 "Crossbar padding: [dict size $cells] cells padded by $pad sites on each side."
