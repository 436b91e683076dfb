# Fallback forms of gates that a metal-only ECO's patch may need beyond a spare mix, for every
# configuration: a gate master and one spare, two or three, as spare master and pin map (spare
# pin, then the gate's pin, or "series" and "series2" for the first and second spare's output).
# Pins left out stay low.

# AND5 as AND4x1 then AND2x2: (A & B & C & D) & E
set spare_fallbacks [concat $spare_fallbacks {AND5x1_ASAP7_75t_L {AND4x1_ASAP7_75t_L {A A B B C C D D} AND2x2_ASAP7_75t_L {A series B E}}}]
# AND5 as AND3x1 then AND3x1: (A & B & C) & D & E
set spare_fallbacks [concat $spare_fallbacks {AND5x1_ASAP7_75t_L {AND3x1_ASAP7_75t_L {A A B B C C} AND3x1_ASAP7_75t_L {A series B D C E}}}]
# OA211 as OA21x2 then AND2x2: ((A1 | A2) & B) & C
set spare_fallbacks [concat $spare_fallbacks {OA211x2_ASAP7_75t_L {OA21x2_ASAP7_75t_L {A1 A1 A2 A2 B B} AND2x2_ASAP7_75t_L {A series B C}}}]
# OA211 as OR2x2 then AND3x1: (A1 | A2) & B & C
set spare_fallbacks [concat $spare_fallbacks {OA211x2_ASAP7_75t_L {OR2x2_ASAP7_75t_L {A A1 B A2} AND3x1_ASAP7_75t_L {A series B B C C}}}]
# OR5 as OR4x1 then OR2x2: (A | B | C | D) | E
set spare_fallbacks [concat $spare_fallbacks {OR5x1_ASAP7_75t_L {OR4x1_ASAP7_75t_L {A A B B C C D D} OR2x2_ASAP7_75t_L {A series B E}}}]
# OR5 as OR3x1 then OR3x1: (A | B | C) | D | E
set spare_fallbacks [concat $spare_fallbacks {OR5x1_ASAP7_75t_L {OR3x1_ASAP7_75t_L {A A B B C C} OR3x1_ASAP7_75t_L {A series B D C E}}}]
# OAI22 as OA33x2 then INVx1: not ((A1 | A2) & (B1 | B2))
set spare_fallbacks [concat $spare_fallbacks {OAI22x1_ASAP7_75t_L {OA33x2_ASAP7_75t_L {A1 A1 A2 A2 B1 B1 B2 B2} INVx1_ASAP7_75t_L {A series}}}]
# AOI211 as AO21x1 then NOR2x1: not ((A1 & A2) | B | C)
set spare_fallbacks [concat $spare_fallbacks {AOI211x1_ASAP7_75t_L {AO21x1_ASAP7_75t_L {A1 A1 A2 A2 B B} NOR2x1_ASAP7_75t_L {A series B C}}}]
# OA33 as two OR3x1 into AND2x2: (A1 | A2 | A3) & (B1 | B2 | B3)
set spare_fallbacks [concat $spare_fallbacks {OA33x2_ASAP7_75t_L {OR3x1_ASAP7_75t_L {A A1 B A2 C A3} OR3x1_ASAP7_75t_L {A B1 B B2 C B3} AND2x2_ASAP7_75t_L {A series B series2}}}]
# OAI21 as OA21x2 then INVx1: not ((A1 | A2) & B)
set spare_fallbacks [concat $spare_fallbacks {OAI21x1_ASAP7_75t_L {OA21x2_ASAP7_75t_L {A1 A1 A2 A2 B B} INVx1_ASAP7_75t_L {A series}}}]
# OAI21 as OR2x2 then NAND2x1: not ((A1 | A2) & B)
set spare_fallbacks [concat $spare_fallbacks {OAI21x1_ASAP7_75t_L {OR2x2_ASAP7_75t_L {A A1 B A2} NAND2x1_ASAP7_75t_L {A series B B}}}]
# OA222 as two OR2x2 into OA211x2: (C1 | C2) & (A1 | A2) & (B1 | B2)
set spare_fallbacks [concat $spare_fallbacks {OA222x2_ASAP7_75t_L {OR2x2_ASAP7_75t_L {A A1 B A2} OR2x2_ASAP7_75t_L {A B1 B B2} OA211x2_ASAP7_75t_L {A1 C1 A2 C2 B series C series2}}}]
