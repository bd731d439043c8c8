# ==========================================================================
# equivalence_2_bad_enable.sed: hrdata gate also open on writes
# ==========================================================================

s/\.enable    ((transfer & ~hwrite) | ~hresetn),/.enable    (transfer | ~hresetn),/
