.. ===========================================================================
.. p05-port-registers.rst : port registers beside their pins
.. ===========================================================================

=====================================
p05 Port registers
=====================================

1 Cause
=======

Every partition input is to be captured, and every output launched, by a
register next to its pin. Global placement pulled the result port registers
(``u_result_output.result_data``) 350 um north of their pins, towards the
interpolator that feeds them.

2 Fix
=====

After global placement, each port's register is put beside its pin, east of
the port buffer, before detailed placement. 124 registers were placed so;
``bus_valid`` and ``result_ready`` reach no register directly (an AND gate
and a clock gate behind the first, the result queue's logic behind the
second).

The interpolator's final column sum runs into the result port registers in
the same cycle (39 cells), so their paths now carried the whole way from the
interpolator to the pins:

.. code-block:: text

   u_bicubic_interpolator.g_lane[1].product[17]$_DFF_P_/Q -> u_result_output.result_data[1]$_DFF_PN0_/D
   -0.649 ns, 27 cells; last net 630 um long, driven by an a21o_1 (0.79 ns)

A placement density of 0.70 in place of 0.60 kept the front-end units more
compact and took the gain correction's path out of the failing set.

3 Figures
=========

The figures are from the slow corner with ideal clocks and placement wires.

==========================  ============  ============  ============
Item                        p04           Port regs     Density 0.70
==========================  ============  ============  ============
Worst setup slack (ns)      -0.126        -0.649        -0.523
Total negative slack (ns)   not recorded  -12.032       -7.263
Failing endpoints           5             35            33
Worst hold slack (ns)       not recorded  -0.716        -0.695
Global-route overflow       18            not run       15
==========================  ============  ============  ============
