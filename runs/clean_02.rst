Clean 02: both levels again from a clean checkout
==================================================

Run clean_01's folder was lost with its machine, so both levels were built
again by ``make`` in a fresh clone at commit 8e93412, whose ``build/`` links
to an empty folder under ``/var/cache``, at 10 threads (``NUM_CORES``). The
channel went through its views, then the channel's sign-off ran beside the
top's stages (``make signoff-channel`` and ``make top-gds`` side by side, the
sign-off at a lower priority), as ``make signoff`` would run them one after
the other. The machine of this run is slower than clean_01's: the same
stages took 2 to 3 times as long (``lscpu``: 15 cores of an Intel Xeon at
2.00 GHz).

Channel
-------

=================== ================= ========================================
Stage               Wall time         Notes
=================== ================= ========================================
synthesis           31 s
floorplan           21 s
placement           3 min 24 s
clock tree          1 min 29 s
global route        5 min 15 s
detailed route      59 min 39 s       repair on the extracted wires (one
                                      hold buffer), antenna rounds of 20, 2
                                      and 0 nets as in clean_01, 0 violations
fill, report, GDS   3 min 28 s
ECO                 48 min 38 s       three rounds, as below
fill, report, GDS   2 min 57 s        flow variant ``eco``
views               1 min 37 s        one corner a session
=================== ================= ========================================

The ECO printed the same rounds as clean_01's second ECO, to the
picosecond::

    round 0: Worst setup -0.167 ns, worst hold 0.032 ns, 21 slew and capacitance violations
    round 1: Worst setup 0.037 ns, worst hold 0.032 ns, 3 slew and capacitance violations
    round 2: Worst setup 0.059 ns, worst hold 0.031 ns, 1 slew and capacitance violations
    round 3: Worst setup 0.059 ns, worst hold 0.031 ns, 0 slew and capacitance violations
    Stage checks: 0 slew and capacitance misses, 0 fanout misses, 0 antenna nets

