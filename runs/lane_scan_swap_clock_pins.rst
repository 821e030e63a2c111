Lane: scan swap left the flip-flops without clock
=================================================

The first full placement of the lane reported 360 ps of setup slack at the slow corner,
far above the 4 ps miss that synthesis had estimated. The timing report held only port
and reset-synchronizer paths, and the setup check listed the rest as untimed::

    Warning: There are 12482 unconstrained endpoints.

The clock gates passed ``core_clk`` and ``adc_clk`` on, so the fault lay behind them. The
scan swap replaces each flip-flop by its scan twin and reconnects the old pins by name,
but it took only pins of signal use; the library marks ``CLK`` as a clock pin, so every
swapped flop lost its clock. The swap now reconnects every pin that is not a supply.

======================================  ===============  ===============
Lane, placed, slow corner               clock pins lost  clock pins kept
======================================  ===============  ===============
Worst setup slack (ps)                  +360.3           -27.3
Total negative slack (ps)               0.0              -582.8
Unconstrained endpoints                 12,482           0
Design area (um2), utilization          5,326, 60%       5,402, 61%
======================================  ===============  ===============

The integration check on the placed lane now runs the setup check itself and fails on any
unconstrained endpoint.
