# ==============================================================================
# taps.tcl : supply tap coordinates on TopMetal2, in um
# ==============================================================================

# Each tap is the centre {x y} of a square on a TopMetal2 strap of its net,
# three on the bottom edge and two on the left edge. The sign-off
# configuration lists the same points as its supply sources.

set taps_power {
    {302.04   26.34}
    {1006.80  26.34}
    {1711.56  26.34}
    {3.00     746.34}
    {3.00     1766.34}
}

set taps_ground {
    {302.04   56.34}
    {1006.80  56.34}
    {1711.56  56.34}
    {3.00     776.34}
    {3.00     1796.34}
}
