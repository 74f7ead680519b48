# Root buffer of clk_main in the 112 Gb/s grade, after the leaf trim
#
# The delivered constraints count port budgets from the registers' mean clk_main arrival, and the grade's must lie
# within 5 ps of the released grade's at every corner, so that a top balanced for one takes the other (make
# GRADE=112 handoff-grade). The grade's tree is the more even one and its late leaves come earlier at SS, so with
# the released root buffer its mean arrival came 5.9 ps (all registers) and 8.1 ps (PHY registers) before the
# released grade's at SS, while TT and FF lay within 2.7 ps. A slower root cell delays the whole tree, and an
# RVT one more at SS than at FF: a smaller LVT root came earlier everywhere, since its input loads the clock
# port less, and the RVT root of the same size put the FF mean 5.1 ps after the released one.
set root_buffer [[ord::get_db_block] findInst clkbuf_0_clk_main]
if {$root_buffer eq "NULL"} {
  utl::error FLW 93 "no root buffer clkbuf_0_clk_main"
}
utl::report "root buffer: [[$root_buffer getMaster] getName] made $root_buffer_cell"
$root_buffer swapMaster [[ord::get_db] findMaster $root_buffer_cell]
