Release 1.2's engineering change
================================

These files made release 1.2 as an engineering change on release 1.1's routed top: the patches of
the RTL (``rtl.patch``), the testbench (``tb.patch``) and the tests (``tests.patch``), the layout
script (``standby.tcl``) with its path report (``paths.tcl``), and the change's sign-off
configuration (``tie_top_eco.toml``). Release 1.3 folded the change into the sources and laid both
levels out again, so the current build and continuous integration use none of them. They run with
the Makefile of commit 406ed0d, where ``make`` builds release 1.1 and the change and ``make
signoff`` signs off the lane and the changed top, and ``tie_top_eco.toml`` stood in ``signoff/``.
