# ==========================================================================
# guard_clearance_rstn.sed: rst_n soon after a block end
# ==========================================================================

/task automatic run_discard/,/endtask/s/wait (checked\[r\]);/wait (result_done[r]);/
s/cut_beat = 96 + \$urandom_range(256);/cut_beat = 8;/
