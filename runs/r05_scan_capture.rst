Scan capture on the final netlist
=================================

The shift simulation showed that every chain passes its bits through, but
not that a capture leaves no unknown in the chains, which the test
controller's signature register cannot take. ``make scan-capture`` now
simulates one pseudo-random pattern on the final netlist of the layout of
commit ac722f5 (five engines, 32 chains of 692 and 693 flops, 22,158 chain
flops and 2 lockup latches in chain 16). The chain and BIST description
was extended in the same change, so that the TAP codes, register lengths,
March length and fail flag order come from the RTL and the netlist.

The run
-------

The simulation starts from unknowns after the setup of the description
(``test_mode`` and ``scan_en`` at 1, a 40 ns pulse of ``rst_n`` and
``presetn`` with the clocks stopped, ``trst_n`` held low). It loads the
chains for 1,386 cycles from the LFSR x^32 + x^22 + x^2 + x + 1 with seed
``0x9E3779B9``, captures with one ``clk`` and one ``pclk`` pulse in separate
cycles, and unloads 693 cycles into a signature register with the same
polynomial. The whole target took 51 s, of which 47 s was the chain trace on
the routed DEF and 4 s the simulation on three threads::

  chain 16: length 692, first known after 692 cycles, load 0 wrong 0 unknown, unload 0 unknown, captured 121 clk and 38 pclk bits changed  ok
  1386 load cycles, capture of clk then pclk, 693 unload cycles at 100 MHz
  captured bits that differ from the load: 4622 from clk flops, 38 from pclk flops
  SIGNATURE seed 9e3779b9 misr 2727c746 load 1386 unload 693
  signature 0x2727C746 for seed 0x9E3779B9 in build/maribo_cabac/scan_chains.json
  SCAN CAPTURE PASS

Every chain became known after exactly its length, shifted its load through
unchanged and unloaded no unknown bit.

Failing inputs
--------------

Each check was run once on a bad input. The netlist copies were made from
``6_final.v``. The bypass cuts come from ``scripts/cut_bypass.py``, which
moves every load of the wrapper's 64 bypass flop outputs to an undriven wire
except the next scan input, so the chains stay whole.

===================================================  ==========================================
input                                                result
===================================================  ==========================================
final netlist                                        PASS, signature ``0x2727C746``
bypass of ``u_merger.u_buffer`` cut                  FAIL, 66 unknown bits in chains 19 and 30
bypass of ``g_engine[0].u_engine.u_coder.bank0``     FAIL, 66 unknown bits in chains 0, 1, 3,
cut                                                  4, 5, 7 and 10
SI of flop 300 of chain 5 taken from flop 100 of     FAIL, chain 5 known after 494 cycles,
chain 20                                             344 wrong bits in the load
testbench copy without the ``pclk`` capture pulse    FAIL, no ``pclk`` flop changed
===================================================  ==========================================

From the run with the substream buffer's bypass cut
(``make scan-capture SCAN_CAPTURE_CUT=u_merger.u_buffer``)::

  64 bypass outputs of u_merger.u_buffer, 64 loads cut (INVx1_ASAP7_75t_R)
  chain 19: length 692, first known after 692 cycles, load 0 wrong 0 unknown, unload 1 unknown, captured 75 clk and 0 pclk bits changed  FAIL
  chain 30: length 692, first known after 692 cycles, load 0 wrong 0 unknown, unload 65 unknown, captured 200 clk and 0 pclk bits changed  FAIL
  ERROR: build/scan_capture_cut/scan_capture_tb.sv:236: 2 failures in scan capture
  SCAN CAPTURE FAIL

The new rules of the chain check failed on a copy of the RTL with the
RESULT instruction renamed, ``active_copy`` renamed in the STATUS read and
the March comment reworded::

  FAIL  TAP codes and register lengths read from the RTL (IR 4 bits, 3 instructions, data register 32 bits)
  FAIL  BIST_ALLOW and BIST_ACTIVE read from the RTL (CONTROL 0x004 bit 1, STATUS 0x008 bit )
  FAIL  March C- read from the RTL (0 elements, 0 operations a word, 256 words, 0 clk cycles)

and on a copy of the routed DEF in which the fail flop of engine 2's context
bank 1 drives no net (which also opens chain 18)::

  g_engine[2].u_engine.u_coder.bank1.u_macro: fail flop 1 found, reaches result flags {}
  FAIL  15 macros, each wrapper's fail flop traced to its own RESULT bit (1 without)

Memory BIST
-----------

The generated fail flag order (bit 4 + 3e for engine e's context bank 0, 5 +
3e for bank 1, 6 + 3e for the magnitude memory, bit 19 for the substream
buffer) agrees with the interface document. The gate simulation of sign-off
runs the bench's ``bist_pass`` and ``bist_fault`` runs on the final netlist
inside ``make signoff-run``. In the whole sign-off run of r04 (layout of
commit 876f233) they passed from all four start states, with RESULT
``00000007`` for the pass and ``00080005`` with the stuck bit, which is fail
flag 19. They were not run again on the layout of ac722f5 here.

The interface notes told the controller to read RESULT repeatedly until
done. Loading RESULT drops the request, which aborts a March that has not
finished, so such a poll never ends. The notes now have the controller poll
``STATUS.BIST_ACTIVE`` over APB and wait out the March before one read of
RESULT. The March takes 2,560 ``clk`` cycles by the RTL's count (10
operations on 256 words), and the unit testbench measured 2,566 from the
grant to done.

Not checked
-----------

* One pattern only, and no fault grading. An unknown shows only where the
  capture takes it into a flop, so a single bypass bit whose consumers are
  all disabled in this pattern would pass. The demonstration cuts all 64.
* The ``pclk`` capture changes 38 bits, all in chain 16, where the APB
  flops sit.
* The simulation has no delays. Hold on the capture paths and the lockup
  latches' timing are left to the capture and shift modes of sign-off.
* The generator is a plain LFSR without the controller's bit flips and
  without a phase shifter, so neighbouring chains get the same sequence one
  cycle apart. The signature belongs to this netlist alone.
