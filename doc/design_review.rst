.. ===========================================================================
.. design_review.rst : review findings and their fixes
.. ===========================================================================

===========================
Toadfish-GEMV design review
===========================

The architecture of Toadfish-GEMV was reviewed before design work by
reviewers who had no part in it and were given only the requirements and the
architecture. They worked concrete cases through it and reported only faults
that they could show. Findings DR1 to DR11 come from that review. Findings
R1 to R3 come from a second review of the revised architecture. R4 was found
by a directed testbench case written from the interface specification. R5
comes from the review of the release 1.1 change against the earlier findings. Each fix is part of the Toadfish-GEMV design
specification or of the Toadfish-GEMV interface specification.

1. Findings
===========

Testbench runs are named by their ``test=`` argument. The findings are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A job of 100 rows of 4 beats needs a weight address, a scale address,
       rows and width in ``req_issue`` (88 bits), but its queue macro is 64
       bits wide, so no job can be walked.
     - high
     - Scales are stored inline, two scale beats ahead of every 64 rows, so
       the memory half of a descriptor is 56 bits plus the invalid flag.
     - test=widest, with every descriptor field at its widest and the
       request addresses checked
   * - DR2
     - With ``mrqN_ready`` only registered, ``req_issue`` must either repeat
       a request, which duplicates reads and misaligns beats, or idle every
       other cycle, which leaves no margin over the channel rate. The same
       holds for ``hrsp``.
     - high
     - A ready input drives its own port's output-register enables.
     - every run, since the memory model fails on a duplicate or lost
       request, and the cycles per beat of test=workload
   * - DR3
     - With 1-beat rows the next group's scale pair reaches the store while
       rows 58 to 63 of the group are still in the pipeline, so those rows
       are scaled wrongly.
     - medium
     - A row's scale is read when its last beat is released and travels
       with it down the pipeline.
     - test=scales, with 1-beat rows across several 64-row groups of
       distinct scales
   * - DR4
     - At 48 columns a row cannot end inside a cycle, so 4-beat rows take
       1.5 cycles and 1-beat rows 2 cycles a beat, bytes cross bands and
       the latency grows by a stage.
     - medium
     - ``MAC_COLUMNS`` is 64. A smaller value is an architecture change
       with its own review.
     - cell count of the first synthesis, recorded in runs/ with the
       decision
   * - DR5
     - A register read held at the port until earlier results have left
       blocks the next descriptor (1.88 cycles a beat). Queued in order with
       results instead, four reads push a following job's last flit to 14
       cycles.
     - medium
     - A 4-entry register read queue in ``rsp_pack``. Result flits and
       statuses win the output register.
     - test=short_jobs, with short jobs between register reads, checking
       the rate and the 13-cycle bound
   * - DR6
     - A core reset alone clears the freed count but not the issued count,
       so ``req_issue`` never goes idle and ``hreq_ready`` stays low. A
       memory reset alone clears the queue read pointer, so stale
       descriptors run again with no error.
     - high
     - Each crossing pointer pair has one owning reset. The lane pointers
       and credits belong to ``rst_mem_n`` and the queue pointers to
       ``rst_core_n``. A core reset drains outstanding reads, and a memory
       reset ends unfinished jobs as ABORTED.
     - test=reset_core, test=reset_mem and test=reset_both, in mid-traffic,
       at minimum length, in each cycle of a crossing transfer, with a job
       in the first cycle after the reset
   * - DR7
     - A word captured on an rck edge becomes visible only on a later edge.
       If the controller stops rck after the last word, or starts it with
       the first data after a reset, the job hangs or the first read pair
       is lost.
     - medium
     - rck runs whenever ``rst_mem_n`` is high and for 16 edges before it
       rises. The interface specification and the integration notes state
       it.
     - test=reset_mem, with rck started 16 edges before the reset ends,
       and lanes at different phases in every run
   * - DR8
     - The kit has no scan flop with a reset, so every asynchronously reset
       flop falls out of the scan chains.
     - medium
     - Synchronous reset in the logic. Only the first two flops of the
       eight reset synchronizers have an asynchronous reset.
     - scan shift simulation through every chain, and the floorplan and
       scan check of the flops outside chains
   * - DR9
     - If registered copies of the release drive the macros, they capture
       at E1 and every stage slips a cycle, which leaves no spare cycle in
       the 13-cycle bound.
     - high
     - Each band has its own occupancy copies and release test, which drive
       its own four macros at E0.
     - the 13-cycle assertion in every run, and placed timing of each
       band's release path
   * - DR10
     - After ``hrsp_ready`` is held low until the response queue fills and
       then held high, a job's last beat released next waits behind the
       queue, and its last flit leaves after about 16 cycles.
     - medium
     - A job's last beat is released only when the entries ahead of it let
       its last flit meet the bound.
     - test=stall
   * - DR11
     - About 1,500 macro inputs each need about 50 ps of hold at every
       corner. At five buffers each that is 7,700 cells, the whole margin
       of the placed-cell estimate.
     - medium
     - Macro clock pins may arrive early within the skew limit, HB delay
       cells are allowed, and the size estimate carries the buffers.
     - hold-buffer count after clock-tree repair, recorded in runs/
   * - R1
     - The synchronizers asserted the reset asynchronously into band copies
       with synchronous reset. Copies at different distances could see it
       one edge apart, and their read pointers would diverge.
     - high
     - Two plain flops follow each reset synchronizer, so the distributed
       reset asserts and releases only on clock edges.
     - test=reset_core, test=reset_mem and test=reset_both, and timing of
       the reset distribution
   * - R2
     - The layout of weights and scales in memory was undefined. A host
       that stores each 64-byte beat as one line gets wrong products,
       because the block takes half of each beat from each subchannel at
       the same line address.
     - high
     - The interface specification, section 3.2, defines both request
       addresses of a pair and the column or scale index of every byte.
     - every testbench case, since its memory image comes from the
       reference model
   * - R3
     - Queued register reads could not meet both ordering rules with one
       sampling point. A status read must count every last response that
       has left, and a read followed by a write must return the old value.
     - medium
     - The answer is sampled on the edge at which it enters the output
       register, counting a last response accepted on that edge. A register
       write is held until every earlier read has been sampled.
     - test=registers, and test=stall, whose 234 JOBS_DONE reads among
       short jobs are each checked against the last responses seen
   * - R4
     - A PAUSE write held behind an unanswered register read (the R3 rule)
       cannot stop jobs 8 mclk cycles after its acceptance, as the interface
       specification first said, because it has not taken effect.
       Queued jobs kept starting for as long as the response port was held.
     - low
     - The interface specification, section 7.1, counts the 8 mclk cycles
       from the write's release, which the port shows as ``hreq_ready``
       high again. The RTL was not changed.
     - test=registers, whose last step holds a PAUSE write behind two
       unanswered reads while jobs are queued
   * - R5
     - Release 1.1 sets ERROR.READ_ONLY on a write to a read-only register.
       Set on the write's acceptance, the flag of a write held behind
       register reads (the R3 rule) shows in the answer to an ERROR read
       accepted before the write. Set one edge after the write takes
       effect, it survives an ERROR clear accepted on that edge.
     - low
     - The flag is set by the write's commit strobe, on the edge at which
       the write takes effect, as the interface specification, section 7.1,
       states for release 1.1.
     - test=registers of release 1.1, whose read-only writes are held
       behind one to six ERROR reads, with an ERROR clear accepted on the
       release edge

Two figures of the architecture were corrected without a finding. clk_core
has 21 macro clock pins, not 18, and the worst lane setup margin is about
95 ps, not over 100 ps.
