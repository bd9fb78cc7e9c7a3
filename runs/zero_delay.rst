.. ==========================================================================
.. zero_delay.rst : run Z1, a reset clear behind an OR after a zero delay
.. ==========================================================================

=====================================================================
Run Z1: a reset clear behind an OR, asserted after a zero delay
=====================================================================

1. Purpose
==========

Since run F7, each reset synchronizer is cleared by its pin ORed with
``scan_mode``. Sign-off's bench check (``signoff`` 1.6d, Verilator 5.046)
fails six of the 16 resets of the testbench's run ``test=reset_min`` on this
RTL, and ``gatesim`` fails the same run on both netlists. The testbench
waits ``#(start - $realtime)`` before it asserts a reset, and that wait is
``#0`` when the start needs no moving. Run Z1 repeats the construct in a
design of three flops, to show whether the fault lies in the design or in
the simulator.

2. Run
======

Z1 is ``runs/zero_delay/run.sh`` on 26 December with the installed tools.
``zero_delay.sv`` holds a two-flop synchronizer cleared by ``rst_n |
scan_mode`` and one register cleared by the synchronizer's output ORed with
``scan_mode``, as in ``rtl/kokomo_spp.sv``. Its bench asserts ``rst_n``
after a wait of 0 ns and then of 0.2 ns, and reads ``ready`` 0.05 ns later,
which is what the testbench's ``assert_resets`` checks. The script printed
the following.

.. code-block:: text

   == Verilator 5.046, scan_mode driven by the bench
   zero wait                    wait 0.00 ns: clear_n 1, ready 1,   stale
   non-zero wait                wait 0.20 ns: clear_n 0, ready 0, cleared
   == Verilator, scan_mode tied low
   zero wait                    wait 0.00 ns: clear_n 1, ready 0, cleared
   non-zero wait                wait 0.20 ns: clear_n 0, ready 0, cleared
   == Icarus 13.0, scan_mode driven by the bench
   zero wait                    wait 0.00 ns: clear_n 0, ready 0, cleared
   non-zero wait                wait 0.20 ns: clear_n 0, ready 0, cleared

3. Finding
==========

After a process resumes from ``#0`` and writes ``rst_n``, Verilator 5.046
does not evaluate the OR before it reads the edge triggers, so the clear
arrives only with the next evaluation. In the full design that evaluation
is the testbench's own resumption 0.05 ns later, after its check has read
the outputs. A monitor bound into ``kokomo_spp`` for the first failing
reset of ``test=reset_min`` printed ``rst_n`` at 0 and the OR still at 1 at
31,145.7 ns, then the mismatch at 31,145.8 ns, and only after it the OR,
the synchronizer and ``s_tile_tready`` falling at 31,145.8 ns. Where
``scan_mode`` is a constant, Verilator folds the OR into the trigger of
``rst_n`` and the clear arrives at once, which is why small examples with
``scan_mode`` tied low pass. Icarus, which follows the standard's event
regions, clears at once in every case, and the non-zero wait clears at once
in both simulators.

The design therefore behaves as specified: every output with a reset value
takes it as ``rst_n`` falls. The fault is the simulator's, which is the
reason that the rows of ``signoff/pending`` for ``bench``, ``gatesim``,
``coverage`` and ``mutants`` start with ``tool:``. The same check run again
with ``signoff`` 1.6d at 23:31 UTC on 26 December failed in the same six
resets.

4. Not done
===========

No RTL form was found that keeps the OR and passes under Verilator at gate
level as well, since ``gatesim`` flattens the netlist into an assignment
for the OR cell and an edge-triggered process for each flop, which is the
construct of the first Verilator case above. Keeping the synchronizer flops
out of the chains, with their clears on the pins, would pass the testbench
but leave four flops without scan, and was not taken.
