r22: trials to keep test_mode's buffer at its pin
================================================

After run r21, ``test_mode`` was found driving a repair buffer 118 um north of its pin, 16.1 fF at the chip
(run r21, 'South inputs'). The placement stage takes each south input's single buffer, if it is an
``sg13g2_buf_1``, for the port's buffer and puts it at the pin. On ``test_mode`` that buffer was
``rebuffer424``, left by the timing repair inside global placement, and the stage's later removal of rebuffer
chains took every ``rebuffer*`` buffer away, that one too.

Each trial ran from placement on in the working folder, at eight threads, on the flow of commit f262732 with
the change named.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - 1
     - the south inputs' buffers marked ``dont_touch`` and their ports' nets too
     - the buffer was removed all the same: the chain removal does not read ``dont_touch``
   * - 2
     - the south inputs' buffers kept out of the chain removal, and ``dont_touch``
     - ``test_mode`` drives its buffer at the pin; the placement changed, and the tree builder gave a clock
       gate copy in the south strip (``u_capture.u_packer_gate.u_gate_far``) a leaf in the engine band across
       the work store row: 204 ps at typical, own clock report failed; sign-off hold +0.086 ns
   * - 3
     - 2, and a sink across an SRAM row from its leaf moved to the nearest leaf on its side
     - clock report passed; sign-off ``clocks`` failed on the port skew, 0.533 ns against 0.5, because the
       gate copy's new leaf was late (``u_capture.packer[47]`` at 2.316 ns against a mean of 1.783 ns)
   * - 4
     - 2, and such a sink moved to the leaf within 300 um on its side whose arrival is nearest its own
       leaf's
     - clock report and sign-off's timing checks passed, with setup +0.249 ns at slow, below release 1.1's
       +0.333 ns and run r21's +0.438 ns

None of the four was taken, and the first release run of release 1.2 (run r23, commit 1fdd9f4) kept the
layout of run r21 with ``test_mode`` at 16.1 fF.

A fifth way then left the placement as it was up to the setup repair: after it, a south input that no longer
drives a buffer at its pin gets a new one there, and the stage fails unless every south input has one
(commit 4ca57c9). Only ``test_mode`` needed it, and the placed layout differs from run r21's by that one
buffer alone. The clock tree stage moved the same three leaves as in run r21, the own clock report passed,
and, after the repairs and routing that followed, sign-off's timing
read +0.398 ns of setup at slow and +0.126 ns of hold at fast, with ``test_mode`` at 3.6 fF. Run r24 records
that layout, which replaced run r21's as release 1.2.
