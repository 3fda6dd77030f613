The link term of rx_empty
=========================

The mutants check of ``ct_top`` (``signoff run signoff/ct_top.toml -j 2 --only
mutants``, run folder ``build/mutant110/run``, 705 s) passes its bars and leaves
one survivor:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 705 s
           note: survivor 110 (control): rtl/ct_rd_link_rx.sv:93: '!link_valid' stuck at 1, in the logic of u_lane1.u_header.rx_empty

With the term stuck at 1, ``rx_empty`` is ``!beat_valid``. It differs from the
design only in the clk_half cycle in which a beat sits in the link flop while
the staging FIFO is empty.

Why the ports do not see it
---------------------------

``rx_empty`` is read only by the ``out_idle`` register of ``ct_header``,
``out_idle`` only by the lane's ``idle``, and ``idle`` only by the settings
handshake of ``ct_lane_regs``. ``idle`` also needs ``blocks_in_flight`` at 0.
At ``ct_top`` a lane's read link is driven only by ``u_rd_buffer``, which sends
packets that ``u_rd_sequencer`` read from complete blocks, and a block is
complete only once the lane has sent it. A beat in the link flop therefore
belongs to a block in flight, and that block leaves flight only after the beat
has been staged and taken. ``idle`` is 0 in the design and in the mutant for
as long as the two ``out_idle`` values can differ. No sequence at the top's
ports under the protocols of the interface document can show the mutant, so no
``ct_top_tb`` run was added. The lane bench's ``+test=stray`` breaks exactly
this ownership and counts at ``ct_lane`` only.

The proof
---------

``make rx-empty-proof`` (``tests/rx_empty_proof/run``) builds a miter of two
copies of the lane's read path, ``ct_lane_input``, ``ct_rd_link_rx`` and
``ct_header`` wired as in ``ct_lane`` with ``idle`` formed the same way. One
copy reads the RTL, and the other reads a copy of ``ct_rd_link_rx`` that the
script patches with sed at run time. The RTL is never edited. The two copies
share every input. A global step is half a clk_core cycle and clk_half rises on
every second clk_core edge. The lane's enable, the beamformer pins,
``blk_skip``, and ``word_ready`` and ``tx_idle`` of ``ct_mac_tx`` are free. They
depend on the mutant only through ``idle``, so they stay equal for as long as
``idle`` does. The settings are tied to 0 because they feed only data.

The sender of the read link is held to the following assumptions.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - assumption
     - model
     - stated in
   * - credits
     - 4 after reset, one spent per beat, one returned per credit pulse. A
       pulse counts one clk_half cycle earlier than in the top, so the model
       may send more than the top can.
     - interface document (Read link)
   * - framing
     - 32 beats per packet with ``rd_link_first`` on beat 0 and
       ``rd_link_last`` on beat 31, gaps allowed
     - interface document (Read link)
   * - ownership
     - at most 512 beats (16 packets) for each block the lane accepted,
       none before its ``blk_accept``
     - specification (Pipeline, Ordering rules, Blocks, time and drops)
   * - reset
     - one core reset at the start, released on a clk_half edge, with no beat
       during it
     - specification (Resets)

A later core reset clears the lane, the top and the memory port on one edge,
so it returns the model to its starting state. The single reset covers it.

The proof is in two steps on smtbmc with Yices. The lemma proves on the
design's copy that the beats owed by the sender, the beats on the link and in
the lane, and the beats taken of the current block add up to 512 for each
block in flight. It also proves the credit count, the first and last flags of
every staged beat, and the RTL's own assertions. The proof then assumes these
invariants and shows that the mutant's copy holds the same control state as the
design's, apart from ``out_idle``, and that ``idle``, ``rd_link_credit``,
``beat_take``, ``blk_accept``, ``blk_done``, ``word_valid`` and ``word_last``
are equal at every step. Both steps are complete proofs by k-induction at a
depth of 8 steps. Neither is bounded.

Results
-------

Run folder ``build/mutant110/proof``, 22 s in all on two threads.

.. list-table::
   :header-rows: 1
   :widths: 15 45 20 10

   * - task
     - input
     - result
     - time
   * - lemma
     - design copy, every assumption
     - proved by k-induction
     - 2 s
   * - proof
     - mutant 110, every assumption
     - proved by k-induction
     - 1 s
   * - stray
     - mutant 110, ownership dropped
     - fails at step 23
     - 4 s
   * - stuck
     - ``rx_empty`` stuck at 0, every assumption
     - fails at step 15
     - 3 s
   * - traffic
     - cover of a taken beat, every assumption
     - reached at step 61
     - 11 s

The runner fails unless the lemma and the proof end in a k-induction proof,
stray and stuck end in a failed assertion, and traffic reaches its cover. In
the stray trace a beat that no block owns reaches the link flop of a disabled
lane with no block in flight. Two steps later the design's ``idle`` is 0 and
the mutant's is 1:

.. code-block:: text

   summary:   failed assertion rx_empty_miter._witness_.check_assert_rx_empty_miter_sv_287_690 at rx_empty_miter.sv:287.7-287.42 step 23

The stuck mutant, which is visible, fails two steps after reset ends. The
traffic cover shows that the assumptions still let a block be accepted and its
first beats be taken.

What failed on the way
----------------------

A single miter proved on abc pdr, first without and then with the invariants
assumed, ran past 15 minutes twice and was stopped. A witness from abc pdr also
crashed ``yosys-witness``, so every task now runs on smtbmc. The first lemma
failed induction because the credit sum was 4 bits wide and wrapped. It is now
8 bits wide. The first runner run stopped at an sby option that sby does not
accept and reported FAIL for all four tasks.

The proof covers the read path alone. ``ct_lane_regs`` and the other units of
the lane are not in it. That they read the mutant only through ``idle`` rests
on the fan-out given above, taken from ``ct_lane.sv`` and ``ct_header.sv`` and
not checked by a tool.
