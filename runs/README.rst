.. ===========================================================================
.. README.rst : table of implementation runs
.. ===========================================================================

====================
Toadfish-GEMV runs
====================

Each run of the flow that decided something is listed below. Setup slack is
at SS (0.63 V, 100 C) with 5% OCV, the specification's uncertainty, scan
flops and clock gates in, and ideal clocks before the clock tree. Slack is
in ps as WNS / TNS for clk_core, WNS for mclk and the worst rck. Area is
standard-cell area without taps and macros, and utilization counts cells,
taps and macros over the core. Hold was not reported by these runs.

======= ======= ================ =============== ==== ==== ======== === ====== ====== =====
Run     Commit  Stage            clk_core        mclk rck  Overflow DRC Cells  Area   Util
======= ======= ================ =============== ==== ==== ======== === ====== ====== =====
synth-1 c07a2f8 synthesis                                               66,414
place-1 c07a2f8 detail placement -439 / 367 ends -11  met               68,910 10,411 51.9%
place-2 5def524 detail placement -470 / -11,665  -15  +170              68,575 10,430 52.0%
route-1 5831f2c global route     -321 / -5,377   0    +245 0        0   82,830 11,601 54.9%
place-3 9981779 detail placement -4 / -16        +105 +174              69,127 10,571 52.2%
cts-3   9981779 clock tree       -17 / -65       +75  +246              84,567 11,838 55.4%
place-4 3d85572 detail placement -12 / -68       +133 +174              69,261 10,633 52.2%
======= ======= ================ =============== ==== ==== ======== === ====== ====== =====

The records are:

* first_synthesis.rst: size of the first synthesis and the MAC_COLUMNS
  decision (synth-1).
* placed_timing.rst: the long paths at placement and the RTL changes that
  removed them (place-1 to place-3). place-4 is the CI build of 3d85572, after
  the five band copies of the lane pointers were kept apart in synthesis.
