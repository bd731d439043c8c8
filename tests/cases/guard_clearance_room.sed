# ==========================================================================
# guard_clearance_room.sed: hresetn pulses too long for any gap
# ==========================================================================

# Pulses of kinds 0 and 1 held for 498 hclk cycles. With the clearance they
# need 564 cycles, longer than the 518 clk cycles of a result stream.
s/await_clearance(kind == 2 ? 50 : 16);/await_clearance(kind == 2 ? 50 : 500);/
s/repeat (\$urandom_range(6, 2)) @(posedge hclk);/repeat (498) @(posedge hclk);/
