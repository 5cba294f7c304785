# ==============================================================================
# taps.tcl : supply tap coordinates on TopMetal2, in um
# ==============================================================================

# Each tap is the centre {x y} of a square on a TopMetal2 strap of its net,
# three on the bottom edge and two on the left edge. The sign-off
# configuration lists the same points as its supply sources.

set taps_power {
    {283.46   26.34}
    {944.88   26.34}
    {1606.30  26.34}
    {3.00     746.34}
    {3.00     1766.34}
}

set taps_ground {
    {283.46   56.34}
    {944.88   56.34}
    {1606.30  56.34}
    {3.00     776.34}
    {3.00     1796.34}
}
