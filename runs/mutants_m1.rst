.. ==========================================================================
.. mutants_m1.rst : first mutant runs against the testbench
.. ==========================================================================

==============================
Run M1: mutants and the bench
==============================

1. Result
=========

``signoff run signoff/kokomo_spp.toml --only mutants`` draws 30 mutants over
all modules and 20 in control logic. The tool's lines of the last run are:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 120 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved
           equivalent, 1 set aside)

The first run, on the bench as first written, gave the same 25 of 30 and 18
of 20 in control logic. The bench was then extended against each survivor,
which raised control logic to 19 of 20. The all-modules bar (26 of 30) is
still missed by one mutant and stands open in ``signoff/pending``.

2. Survivors
============

Each survivor is listed in the following table with the test that was added
and why it still survives.

======  ==========================================  ===========================================
Number  Mutant                                      Test added, and the reason it survives
======  ==========================================  ===========================================
95      empty-slot count of the corner-turn reader  caught now: the tail run times every
                                                    restart of a stopped back end
8       ``u_moments.valid`` without reset           core resets during result output, with the
                                                    FIFO full; the clock gates stay open during
                                                    reset, so the stale bits are flushed before
                                                    release and no port sees them
109     ``u_accumulator.drain1_valid`` without      as above
        reset
26      bit 4 of one high row of the correlation    faint-noise tiles with cross sums of a few
        squares stuck at 1                          LSB; only bits [33:22] of that row sum are
                                                    kept, so the bit never reaches an output
5       clock inverted on the gate of one V queue   a full-rate burst against a stalled result
        entry                                       stream fills both queues; the entry is
                                                    written half a cycle early with the same
                                                    data, which no read can see
7       length of the four-cycle pending wait of    ring resets swept over transfers; whether
        the configuration transfer                  the core keeps the set or loads the
                                                    defaults depends on synchronizer timing, and
                                                    both outcomes are correct, so the ports
                                                    cannot tell a shorter wait
14      a saturation compare of an FFT twiddle      none: windowed data never saturates a
        rounding stage                              twiddle product
======  ==========================================  ===========================================

3. What was not done
====================

No survivor was removed by changing the design or the draw. Survivors 8, 109,
26 and 5 appear to be equivalent at the ports, but the tool's proof did not
decide them within its time limit, and no proof of our own was written.
