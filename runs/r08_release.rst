Release run
===========

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
55e74cf with an empty build folder (05:44 to 08:25 on the machine's clock).
It rebuilt the six-engine block to GDS, ran the whole sign-off on four
cores, wrote and checked the hand-off views and ran the project's own
scripts. The sign-off's figures were recorded into ``runs/signoff.csv``,
which is committed after it.

Sign-off
--------

The summary lines of the run::

  PASS  slack        105 of 105 items passed, 3357 s
  PASS  drc          3 of 3 items passed, 3823 s
  PASS  lvs          7 of 7 items passed, 1656 s
  PASS  gatesim      22 of 22 items passed, 3011 s
  PASS  clocks       55 of 55 items passed, 8651 s
  PASS  ir           2 of 2 items passed, 2644 s
  ERROR rtl          0 of 1 items passed, 564 s
        error run: read_slang: yosys exited with -9: no output; ...
  OPEN  goals        1 of 2 items passed, 0 s
  SIGNOFF FAIL maribo_cabac (not signed off): 26 passed; failed: rtl;
  open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ==========================================
figure                             value
=================================  ==========================================
stage reached                      GDS, hand-off views
setup WNS at SS (sign-off)         +15.0 ps, TNS 0
hold WNS at FF (sign-off)          +8.3 ps
global route overflow              86 edges over adjusted capacity, all with
                                   free tracks
router violations, DRC             0, 0 beyond the stock block's markers
area                               116,098 cells synthesized, 133,831 placed,
                                   die 37,576 um2, 63.08% utilization
clk latency, skew, slew            259.8 ps at SS, port skew 23.0 ps,
                                   clock pin slew 40.5 ps
power and drop                     136.3 mW on the workload, 2.30% on VSS
workload                           13.24 bins a cycle (goal 16, open)
mutants                            90% of all, 95% of control
=================================  ==========================================

The goal ``bench_bins_per_cycle`` is open and listed in ``signoff/pending``
(run r06). The ``rtl`` check failed: it reads the RTL into a flat gate
netlist with yosys, and the process was killed by the kernel at 35 GB of
resident memory. Read alone with one module as its top and the check's own
read commands, the walker took 4.8 GB and the bypass generator 3.4 GB, where
the coder took 0.27 GB. Both call template functions whose arguments are
whole-group vectors inside loops over the 16 positions, and the reader copies
them for every call. Wiring the neighbourhood once and passing only the
selected values brings the two modules to 145 MB and 226 MB, with the same
bins in the unit and top benches. That rewrite synthesizes to 118,821 cells,
so it changes the netlist and the die derived at the freeze, and it was not
made after the release run started. The miss is listed in ``signoff/pending``
until then.

Mutants
-------

The check passed its bars with four survivors noted. Survivor 8 is the one
argued in r06. Survivors 4 (the packer's ``step`` inverted where a token
loads), 30 (one constant bit of the bypass generator's magnitude select) and
102 (the distributor's second skid entry read as waiting for engine 5) are
new on six engines, and no better test was written for them in this run.
They stay listed here as open weaknesses of the bench.

Project scripts
---------------

``make signoff`` ended with ``signoff: 10 passed, 1 failed`` (the failed step
is the sign-off run above). The hand-off views and their check (53 rules),
the floorplan, routing and target rules, the scan shift and capture
simulations (signature ``0x4D6D1A99``) and the four-state check passed, and
``make check-clock`` gave 296.3 ps at SS, 232.6 ps at TT and 198.9 ps at FF.
