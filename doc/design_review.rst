.. ==========================================================================
.. design_review.rst : review findings, fixes and their tests
.. ==========================================================================

=========================
Kokomo-SPP design review
=========================

1. Findings
===========

The plan's design review against the requirements found the DR cases, and
its second round the R2 cases; the plan was then fixed. The SP cases come
from a review of the spare cells (specification 13.1), made apart from
that plan, on the first build's spares and clock tree databases, and the SC
cases from the scan chains as laid out. Each finding is listed in the
following table with its failing case, severity, fix and the test or run
that covers it. Bench runs are named by their plusargs
(``test=NAME`` in ``tb/kokomo_spp_tb.sv``).

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 28 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-01
     - H and V halves written in the same cycle leave no slot margin, and
       the next tile's last pair can be written only after the last V reads,
       so ``tile_cycles`` exceeds 2,048; at half load an early reader reads
       unwritten words
     - serious
     - separate H and V write queues, per-word underrun and overrun checks,
       ``s_tile_tready`` from queue space (specification 3.2)
     - ``test=sustained`` (FIGURE tile_cycles at most 2,048),
       ``test=half`` and ``test=backpressure`` word for word
   * - DR-02
     - after a dwell's last tile nothing moves, so the last gate and
       ``m_result_tlast`` stay inside
     - serious
     - two empty slots after the last tile, FFT and drain stepped by
       ``advance``, latency bound stated (specification 1.2, 4),
       configuration carried with each accumulation
     - ``test=tail`` (latency), ``test=accum16`` (block-count change
       between dwells)
   * - DR-03
     - a registered ``m_result_tready`` repeats or loses a word
     - serious
     - ready drives the output stage load and the FIFO pop directly
     - ``test=backpressure`` with single-cycle ready pulses and gaps
   * - DR-04
     - a one-sided reset of the toggle handshake leaves the two register
       copies different, depending on the parity of writes
     - serious
     - both handshake ends reset while either reset is active, continuous
       transfers, minimum reset length (specification 7.2, 7.3)
     - ``test=reset_core``, ``test=reset_ring`` (odd and even writes),
       ``test=reset_min`` (each cycle of a transfer)
   * - DR-05
     - a core reset clears the pass-through and cuts a packet
     - serious
     - the pass-through has no reset
     - ``test=reset_core`` (every beat at two cycles), four-state
       simulation
   * - DR-06
     - SRAM inputs need about 1.05 ns of hold at the slow corner
     - serious
     - hold budgeted at both corners, repair with both corners loaded
     - routed sign-off run R9 (clean checkout), hold in func mode +0.168 ns
       at the slow corner, +0.100 ns typical and +0.037 ns fast; in shift
       mode +0.179, +0.100 and +0.037 ns (worst SRAM input path into
       ``u_ct_v`` A_DIN[31]); R2 had missed by 1.5 ps on one input path
   * - DR-07
     - the cell split is below the multipliers' structural minimum
     - serious
     - split re-derived from the first synthesis, FFT_POINTS chosen from it
     - cell counts by unit at the first synthesis (specification 12)
   * - DR-08
     - a 256-entry table lacks the full-scale entry, and a saturating phase
       rounding turns almost one turn into 1023/1024
     - minor
     - 257 entries, phase index wraps
     - model tests (quadrant edges, one turn), ``test=tail``
   * - DR-09
     - a full-scale sample rotated by 1/16 turn saturates
     - minor
     - window gain of 1/sqrt(2)
     - model tests (every octant), ``test=tail``
   * - DR-10
     - in shift mode the ``clk`` tree arrives later than ``ring_clk``, so
       ring-to-core chain crossings risk hold
     - minor
     - lockup latch at every crossing in either direction
     - routed sign-off run R9, shift-mode hold +0.179 ns slow and
       +0.037 ns fast, lockup latch path with 19.5 ns of setup slack; scan
       shift simulation of R9's final netlist passes on all four chains
   * - DR-11
     - noise-level bins round to zero, so 0/0 is common
     - minor
     - product scale register, a code for every zero or saturated power
     - model tests (noise-only, strong tone), ``test=tail``
   * - DR-12
     - blocking every macro channel empties the accumulate channel
     - minor
     - soft blockages only in the 40 um gaps, 150 um channel
     - floorplan check in CI
   * - DR-13
     - a 7.5 ns multiplier stage leaves too little after derating
     - minor
     - no stage over 6.9 ns derated at placement
     - placed slow-corner timing
   * - DR-14
     - loading stage 2 on ``pt_in_valid`` loses a beat after a gap
     - minor
     - each stage loads on its own incoming valid bit
     - ``test=passthrough`` with one-cycle gaps
   * - DR-15
     - the corner-turn write rate was stated too high
     - minor
     - rates stated per bank
     - as DR-01
   * - DR-16
     - the idle floor may exceed 15% of sustained power
     - risk
     - power estimated on the placed netlist
     - placed power from the three runs' activity
   * - R2-1
     - a clipped power product leaves no trace in a sum of up to 16 blocks,
       so a wrong ZDR is emitted as valid
     - serious
     - a saturated product holds its sum at a sentinel for the rest of the
       accumulation, decoded as the saturated code (specification 3.5, 3.6)
     - model tests (clipping in some of 16 blocks), ``test=accum16``
   * - R2-2
     - a malformed tile shifts every later tile, or mixes two gate groups
     - serious
     - pad a short tile, discard excess beats through ``s_tile_tlast``,
       count it as one block, report it; after a core reset the DMA restarts
       at an accumulation's first tile (specification 6). Each
       ``s_tile_tlast`` ends one tile, so alignment holds when a tile ends
       at the DMA's ``s_tile_tlast``; a lost ``s_tile_tlast`` also discards
       the next tile and a stray one adds a block, which shifts the
       accumulation boundaries until a core reset
     - ``test=malformed``, model tests
   * - R2-3
     - a ring reset that lands while the core captures a set can give the
       core a count that nobody wrote
     - serious
     - a received set is held pending four ``clk`` cycles and accepted only
       if the synchronized ring reset stayed inactive (specification 7.2)
     - ``test=reset_min`` (ring reset swept over a transfer)
   * - R2-4
     - the corner-turn writer accesses a bank while a stalled read waits on
       A_DOUT
     - serious
     - every corner-turn read is captured in the next cycle whatever
       ``advance`` is (specification 3.2)
     - ``test=backpressure``
   * - R2-5
     - a check of sustained power against 45 mW passes designs whose idle
       ratio is up to 18%
     - serious
     - idle power is checked against 15% of sustained power directly, with
       the clock tree included; the sustained power needed is 42 to 58 mW,
       depending on the idle floor of 55 to 75 pJ per cycle
     - placed power from the three runs' activity
   * - SP-1
     - a metal-only change cannot move any spare pin: the database refuses
       to disconnect or connect a pin of a dont_touch cell or net (ODB-0369,
       ODB-0370, ODB-0372), and every tie net is dont_touch
     - serious
     - ``flow/spare_connect.tcl`` clears dont_touch on the cell, its tie net
       and the new net for each edit and sets it again (specification 13.1,
       step 2)
     - rehearsal on a copy of F3's tree database: a spare flop clocked from
       a leaf with seven loads, its Q into a spare NAND (three edits, not
       routed); the census passes with the two cells listed and fails with
       14 lines without the list; run E1 on release 1.2's final database
       (``make spare-change``): six edits routed, ``frozen`` passes
   * - SP-2
     - after any use of a spare the census fails, since it cannot be told
       which cells were used; its report had no group inventory
     - serious
     - cells taken by a change are listed in ``flow/spare_used.tsv`` and may
       change their connections, and with cells in use the cover and focus
       bounds are printed, not judged; the census prints every complete
       group with its centre and region
     - ``tests/spares/test_census.py`` (a listed use passes, an unlisted one
       fails)
   * - SP-3
     - the reach target (six groups within 400 um) is missed by design within
       2% of area, so ``make signoff`` always ends on the failed step
       ``spare_reach``
     - serious
     - reach is a check of its own (``make spare-reach``), kept failing as a
       listed miss with its figures (specification 13.1)
     - ``make spare-reach``, listed in ``signoff/pending``
   * - SP-4
     - a new flop's nearest clock leaf is often full: 876 of 1,417 register
       clock nets of the first build carry eight loads, and 12 focus
       registers have no leaf of their own gate with room within 100 um, so
       a new clock load breaks the fanout limit
     - risk
     - the change takes the nearest leaf of the same gate with fewer than
       eight loads, at the wire and delay that costs (specification 13.1,
       step 3); the tree still fills leaves to eight
     - ``flow/spare_route.tcl`` fails a change that puts more than eight
       loads on a net: run E1 (five loads to six) passes, and its bad copy
       (``tests/spares/fault_fanout_edits.txt``, a leaf of eight) fails
   * - SP-5
     - sign-off may count the 240 spare flops as registers without a clock
       (OpenSTA's check_setup lists exactly their clock pins)
     - risk
     - if sign-off rejects a correctly tied spare, a ``tool:`` row in
       ``signoff/pending``
     - ``signoff run --early`` on the first build's tree database, and the
       release run
   * - SP-6
     - a spare input allows about 240 um of Metal2 and Metal3 under the
       antenna rule, and the flow's antenna repair inserts diodes, which the
       base layers forbid
     - risk
     - antennas of a metal-only change are repaired by changing layers
       (specification 13.1, step 5)
     - ``flow/spare_route.tcl`` runs ``check_antennas`` and fails on a
       violation: run E1 had none on its seven rerouted nets
   * - SP-7
     - ``remove_buffers`` with a cell named in its argument removes a
       dont_touch spare buffer
     - minor
     - the flow never calls ``remove_buffers``; the census reports a removed
       spare
     - ``tests/spares/test_census.py`` (group removed)
   * - SP-8
     - the router moves neighbouring wires, so "every other wire kept" cannot
       be met
     - minor
     - the procedure allows it, since the base layers stay
     - sign-off's ``frozen`` check of a change
   * - SP-9
     - the scan check and the power count dropped every cell named
       ``spare_*``, so a spare flop that joins a chain or a clock would be
       missed; the chain length lives in a build report
     - minor
     - only spare flops still on a tie cell are left out
       (``tests/scan/scan_chains.py``, ``flow/power/power.tcl``); the chain
       length change stays a step of the procedure
     - ``make scan-shift-final`` and ``make views`` on the release
   * - SP-10
     - the group has no delay cell, so a flop added to a chain has little
       to meet hold on its shift path
     - risk
     - hold of the new shift path is to be met with the group's buffer and
       wire, at the fast corner with ``scan_en`` free
     - run E2: a spare flop put into chain 3 between two configuration
       registers holds +0.222 ns in and +0.169 ns out at the fast corner
       with no delay cell, and the shift simulation passes with the chain
       at 2,569
   * - SP-11
     - a change that routes again only the nets on the used cells' pins
       leaves a tie net that lost pins with its old wires on them: in the
       first try of run E1 the tie-high net of group 82 lost three pins to
       functional nets and was not rerouted
     - serious
     - ``flow/spare_connect.tcl`` writes every net that an edit touched and
       ``flow/spare_route.tcl`` routes all of them again
     - run E1: seven nets rerouted, the tie-high net among them, no router
       violation
   * - SP-12
     - ``flow/spare_connect.tcl`` refused to edit a pin of any cell not
       named ``spare_*``, so no change could drive an existing input from a
       spare's output or put a spare flop into a chain (found while planning
       run E2)
     - serious
     - the script edits any cell and names each functional cell that it
       edits
     - run E2: the scan input of ``u_regs.cfg_blocks[1]`` moved to the
       spare flop's output
   * - SC-1
     - in the shift mode a low ``rst_n`` or ``ring_rst_n`` cleared the two
       flops of its reset synchronizer, which sit inside a chain, so every
       bit shifted in ahead of them came out as 0 (release 1.2: chain 0
       with ``ring_rst_n`` low, chain 3 with ``rst_n`` low)
     - serious
     - each reset synchronizer is cleared by its pin ORed with
       ``scan_mode``, so no flop's clear comes from a pin without it
       (specification 7.3)
     - ``make scan-shift-final`` shifts every chain with both reset pins
       high, with ``rst_n`` low and with ``ring_rst_n`` low; it fails on
       release 1.2's stitched netlist and passes on F6's and F7's final
       netlists. With the OR in place the locked bench's run
       ``test=reset_min`` fails under sign-off's simulator (README, Open)
