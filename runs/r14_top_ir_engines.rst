R14: static IR drop of the top with the engines' current
========================================================

The top's IR figure of R08 (1.18%) was open to doubt, since the engines are
hardened blocks and the top sees only their abstract. We read back what
sign-off's power grid run of R08 loaded, then named the engines' power in the
top's own configuration and ran sign-off's ``power`` and ``ir`` checks again
on R08's final top database (commit ``571ccfa`` with ``macro_mw.dq_engine``
set, the change that landed in ``6319799``).

The grid run loads every instance with its power, and each engine with the
full-load power of its own sign-off run (``power_mw`` 15.427 mW, of which
8.44 mW are the two ring macros)::

    set ::so::watts [list ... "u_engine0" "0.0154269251527947" ...
    Total power      : 7.20e-02 W
    Worstcase IR drop: 8.27e-03 V
    Percentage drop  : 1.18 %

The worst node is an engine's supply terminal, not a standard cell of the
top (``VDD.voltage.csv``)::

    u_engine0,VDD,M1,120.0960,22.4970,0.691727
    u_engine1,VDD,M1,120.0960,65.6970,0.691727

and the largest currents, 1.98 mA a segment, run in the M6 straps over the
engines at x = 120 to 123 um. So the engines' current was counted in R08, as
one load at each engine's supply terminal, and the figure stands. With
``macro_mw.dq_engine = 15.427`` in ``signoff/dq_quant.toml`` the run gives the
same figures, so the value replaces sign-off's default and adds nothing to it.

The total current matches the block's power. The grid run's 72.0 mW is the
top's ``power_mw`` of 71.997 mW: 61.71 mW in the four engines, 8.83 mW in the
two context buffers and 1.46 mW in the top's own
cells.

.. list-table::
   :header-rows: 1

   * - figure
     - R08 (default engine power)
     - R14 (``macro_mw.dq_engine`` set)
   * - load of each engine
     - 15.427 mW
     - 15.427 mW
   * - total power of the grid run
     - 72.0 mW
     - 72.0 mW
   * - static IR drop, top
     - 1.18% (8.27 mV)
     - 1.18% (8.27 mV)
   * - static IR drop, engine alone
     - 0.91%
     - not run again

The engine's own drop (0.91%, fed at its M7 pins as ideal sources) comes on
top of the top's drop at its terminal, which gives about 2.1% at the worst
engine cell, under the 3% that the floorplan document allows for both levels.
Not checked here: the drop with each engine's current spread over its pins
rather than at one terminal, which sign-off does not model, and the figure
on a newer database. The value of ``macro_mw.dq_engine`` is to be updated
with the engine's final power.
