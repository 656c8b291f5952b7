.. ===========================================================================
.. m01-multipliers.rst : partition size against the multiplier count
.. ===========================================================================

=====================================
m01 Multiplier count
=====================================

1 Cause
=======

The interpolator's multiplier count is set to the value of 6 to 8 whose
synthesized partition comes nearest the planned 18,000 cells.

2 Result
========

The partition was synthesized at each count with the same script, constraints
and slow-corner library, on the RTL of run p10. Counts include the five
SRAMs.

==============  ========  =====================  =========================
Multipliers     Cells     Logic area (um2)       Pair interval (cycles)
==============  ========  =====================  =========================
6               32,139    471,848                7
7               33,234    484,125                6
8               33,800    491,631                5
==============  ========  =====================  =========================

Every count lies far above 18,000 cells, and 6 comes nearest, so
``MULTIPLIERS`` stays 6. The planned size is short by about 14,000 cells at
any count, which the specification's size estimate has to absorb, since
nothing is cut or padded to meet it.
