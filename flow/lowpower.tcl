# Low-power revision: the compact settings, read first, with these changes

# clock tree
# the register files' clocks come through clock gates of their own
set macro_clock_gates 1
# The gates hang at the compact base's levels, because an ICGx5 driving one clock pin is about as fast
# as the buffer that drove both pins there (57 against 66 ps at the slow corner by the Liberty tables).
# The register tree is built to a 15 ps skew bound. At 25 ps it left 71 of the ingress lane registers
# about 45 ps ahead of the rest, 30.2 ps from the port registers' mean at the slow corner.
set clock_skew_bound 15

# metal-only ECO
set eco_keep_wires 1

# spare fallbacks
# Release 1.2's spare mix lacks NOR3x1 and runs short of AND2x2 and AND4x1 for this revision's patch.
# Each entry is a gate master and a form of one spare or two in series, as spare master and pin map
# (spare pin, then the gate's pin, or "series" for the first spare's output). Pins left out stay low.
# AND2 as AO21x1: A1 & A2 | B, with B low, is A & B
set spare_fallbacks [concat $spare_fallbacks {AND2x2_ASAP7_75t_L {AO21x1_ASAP7_75t_L {A1 A A2 B}}}]
# AND2 as OA21x2: (A1 | A2) & B, with A2 low, is A & B
set spare_fallbacks [concat $spare_fallbacks {AND2x2_ASAP7_75t_L {OA21x2_ASAP7_75t_L {A1 A B B}}}]
# AND2 as OA33x2: (A1 | A2 | A3) & (B1 | B2 | B3), with A2, A3, B2 and B3 low, is A & B
set spare_fallbacks [concat $spare_fallbacks {AND2x2_ASAP7_75t_L {OA33x2_ASAP7_75t_L {A1 A B1 B}}}]
# AND2 as AO221x1: A1 & A2 | B1 & B2 | C, with B1, B2 and C low, is A & B
set spare_fallbacks [concat $spare_fallbacks {AND2x2_ASAP7_75t_L {AO221x1_ASAP7_75t_L {A1 A A2 B}}}]
# AND4 as AND3x1 then AND2x2: (A & B & C) & D
set spare_fallbacks [concat $spare_fallbacks {AND4x1_ASAP7_75t_L {AND3x1_ASAP7_75t_L {A A B B C C} AND2x2_ASAP7_75t_L {A series B D}}}]
# AND4 as AND3x1 then AO21x1: (A & B & C) & D, with the AO21x1's own B low
set spare_fallbacks [concat $spare_fallbacks {AND4x1_ASAP7_75t_L {AND3x1_ASAP7_75t_L {A A B B C C} AO21x1_ASAP7_75t_L {A1 series A2 D}}}]
# NOR3 as OR3x1 then INVx1: !(A | B | C), for either threshold of the patch's NOR3x1
set spare_fallbacks [concat $spare_fallbacks {NOR3x1_ASAP7_75t_L {OR3x1_ASAP7_75t_L {A A B B C C} INVx1_ASAP7_75t_L {A series}}}]
set spare_fallbacks [concat $spare_fallbacks {NOR3x1_ASAP7_75t_SL {OR3x1_ASAP7_75t_L {A A B B C C} INVx1_ASAP7_75t_L {A series}}}]
# NOR3 as OR4x1 then INVx1: !(A | B | C | D), with D low
set spare_fallbacks [concat $spare_fallbacks {NOR3x1_ASAP7_75t_L {OR4x1_ASAP7_75t_L {A A B B C C} INVx1_ASAP7_75t_L {A series}}}]
set spare_fallbacks [concat $spare_fallbacks {NOR3x1_ASAP7_75t_SL {OR4x1_ASAP7_75t_L {A A B B C C} INVx1_ASAP7_75t_L {A series}}}]
