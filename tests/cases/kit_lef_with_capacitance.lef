# ============================================================================
# kit_lef_with_capacitance.lef : invented routing layers with wire capacitance
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
 DATABASE MICRONS 1000 ;
END UNITS

LAYER M1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
  RESISTANCE RPERSQ 0.0738 ;
  CAPACITANCE CPERSQDIST 0.000210 ;
  EDGECAPACITANCE 0.0000480 ;
END M1

LAYER V1
  TYPE CUT ;
  WIDTH 0.018 ;
  RESISTANCE 17.2 ;
END V1

LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
  RESISTANCE RPERSQ 0.0738 ;
  CAPACITANCE CPERSQDIST 0.000205 ;
  EDGECAPACITANCE 0.0000452 ;
END M2

LAYER M3
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
  RESISTANCE RPERSQ 0.0738 ;
  CAPACITANCE CPERSQDIST 0.000198 ;
  EDGECAPACITANCE 0.0000431 ;
END M3

LAYER M4
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.048 ;
  WIDTH 0.024 ;
  RESISTANCE RPERSQ 0.0590 ;
  CAPACITANCE CPERSQDIST 0.000176 ;
  EDGECAPACITANCE 0.0000395 ;
END M4

LAYER M5
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.048 ;
  WIDTH 0.024 ;
  RESISTANCE RPERSQ 0.0590 ;
  CAPACITANCE CPERSQDIST 0.000171 ;
  EDGECAPACITANCE 0.0000388 ;
END M5

LAYER M6
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
  RESISTANCE RPERSQ 0.0400 ;
  CAPACITANCE CPERSQDIST 0.000152 ;
  EDGECAPACITANCE 0.0000360 ;
END M6

END LIBRARY
