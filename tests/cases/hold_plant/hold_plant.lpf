# ============================================================================
# hold_plant.lpf : pins and clock of the hold plant
# ============================================================================

LOCATE COMP "clk" SITE "P3";
LOCATE COMP "d"   SITE "B1";
LOCATE COMP "q"   SITE "C1";
LOCATE COMP "q2"  SITE "D1";
LOCATE COMP "q3"  SITE "E1";
LOCATE COMP "q4"  SITE "F1";

FREQUENCY PORT "clk" 125 MHZ;
