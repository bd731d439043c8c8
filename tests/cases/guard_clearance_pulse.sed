# ==========================================================================
# guard_clearance_pulse.sed: hresetn pulse at a block end
# ==========================================================================

s/await_clearance(kind == 2 ? 50 : 16);/if (kind != 2) await_clearance(16);/
