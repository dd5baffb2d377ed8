RTL freeze
==========

The RTL in ``rtl/`` is frozen as it stands at commit f81107a, the last
commit that changed it. The full pass of layout and sign-off that followed
ran on that RTL without change, and the freeze is declared by the commit that
adds this record. From here on an RTL change needs a reason from a report,
a review or a failing test, named in its commit and in a record here.

What the runs asked of the RTL
------------------------------

Each report line of the full pass that touched the design's function or
structure, and what was done:

.. list-table::
   :header-rows: 1

   * - Report line
     - Run
     - Outcome
   * - ``fail unread_input: 8 unread inputs ... ahb_hburst[0] ...``
     - signoff-top-1, structure
     - No change. The specification ignores the burst type and protection
       and serves SEQ as NONSEQ, so ``ahb_htrans[0]`` is unread too. The
       inputs are listed under ``[[allow]]`` with that reason.
   * - ``fail reset/rst_core_n: rst_core_n reaches u_slice_rx0.rst_core_n,
       which is no flip-flop``
     - signoff-top-1, crossings
     - No change. Each slice synchronizes its reset inside, which the
       slice's own crossings check judges; the top's entry says so.
   * - ``MISMATCH: BLOCKS of tx0 against rx0 in the closed interval``
     - signoff-slice-1, gatesim
     - No change. The testbench fed the TX copy one cycle late; fixed in
       the testbench.
   * - ``FAIL: transfer timed out`` (AHB unit bench in four states)
     - review runs
     - No change. The AHB data phase flag has no reset by design (review
       case C2). The specification now asks the bus to drive ready during
       reset, and the weakness is listed in the design review.
   * - review cases C1 to C4
     - ``make check-review``
     - No change. Every case passes on the RTL as it stands and fails on a
       planted fault.

Coverage
--------

Sign-off's coverage check measures the bench's line and branch coverage of
the RTL. The slice reached 99.29% of lines and 98.10% of branches in run
signoff-slice-2, against a bar of 90%, and the top's run is signoff-top-2.
``make ci`` runs the coverage check on both levels.
