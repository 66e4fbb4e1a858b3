Flint-HSE interface
===================

The block has three interfaces: the hit input on the west edge, the track output on the east edge and an APB slave
on the south edge. This document gives everything that is seen at the ports and registers. The function behind them is
in the block specification.

Ports
-----

=================  =====  =====  =======  ====================================================
port               dir    width  clock    use
=================  =====  =====  =======  ====================================================
``clk``            in     1               core clock
``rst_n``          in     1               core reset, active low, asynchronous assertion
``pclk``           in     1               APB clock
``presetn``        in     1               APB reset, active low, asynchronous assertion
``hit_valid``      in     1      clk      a hit word is offered
``hit_ready``      out    1      clk      the block takes the offered word
``hit_data``       in     32     clk      coordinate (31:16, signed, 1/16 mm) and hit identifier (15:0)
``hit_layer``      in     4      clk      layer tag
``hit_last``       in     1      clk      last word of the event
``trk_valid``      out    1      clk      an output word is offered
``trk_ready``      in     1      clk      the receiver takes the offered word
``trk_data``       out    64     clk      track or trailer word
``apb_psel``       in     1      pclk     APB select
``apb_penable``    in     1      pclk     APB enable
``apb_pwrite``     in     1      pclk     APB write
``apb_paddr``      in     12     pclk     byte address, bits 1:0 ignored
``apb_pwdata``     in     32     pclk     write data
``apb_prdata``     out    32     pclk     read data
``apb_pready``     out    1      pclk     transfer completes
``apb_pslverr``    out    1      pclk     transfer failed
``test_mode``      in     1               1 in the shift mode
``scan_en``        in     1               1 while the scan chains shift
``scan_in``        in     8               scan chain inputs
``scan_out``       out    8               scan chain outputs
=================  =====  =====  =======  ====================================================

Both streaming ports use the usual valid/ready rule. A word moves at a rising edge of ``clk`` at which both valid and
ready are high. The sender keeps valid high and the word unchanged until the word moves. ``hit_ready`` and
``trk_valid`` come straight from flops. While the core reset or its synchronized release is active, ``hit_ready`` and
``trk_valid`` are low. After the reset, ``hit_ready`` stays low until the core has loaded its configuration.

The input port budgets are 8.1 ns outside the block for the hit port, 5.6 ns for the track port and 20 ns for APB,
counted from the mean clock arrival at the block's registers.

Hit words
---------

Each event is a sequence of words ending with one that has ``hit_last`` set. Within a layer the hits arrive in
ascending coordinate. All x-layer hits of an event should come before its stereo hits, or the event rate drops.

=========  ==========================================================
tag        word
=========  ==========================================================
0 to 11    a hit, stored (the 129th and later hits of a layer are dropped and counted)
12 to 14   dropped and counted as invalid
15         carries no hit, only ``hit_last``
=========  ==========================================================

Output words
------------

Every accepted track gives one track word, and every event ends with one trailer word. All words of an event leave
before the first word of the next event, and the order of the track words within an event is free.

Track word:

=======  ===================================================================
bits     field
=======  ===================================================================
63       0 (track word)
62:59    event sequence (low four bits of the event number)
58       seeding case (0 or 1)
57:55    missing x layer (0 to 5), or 7 when all six x hits are found
54       y line valid (peak at least ``y_min``)
53:48    y bin (0 to 63)
47:44    y peak count (0 to 15)
43:42    0; in eco3 and release 3.0 the case's other searched layer without a hit
41:0     hit index in x layer ``j`` at bits ``7j+6:7j``, 0 for a layer without a hit
=======  ===================================================================

In revision eco3 and in release 3.0 bits 57:55 and 43:42 follow the rule of section Dead x layers.

Trailer word:

=======  ===================================================================
bits     field
=======  ===================================================================
63       1 (trailer word)
62:59    event sequence
58:50    track words sent for the event
49:41    candidates formed for the event
40:0     0
=======  ===================================================================

Registers
---------

Every register is 32 bits wide at a word address. Unused bits read as 0. An address that is not listed reads as 0
and ignores writes, without an error. A write to a read-only register (``ID``, ``STATUS``, the counters and
``LOAD_STATUS``) is ignored in the same way and completes in the access phase's first cycle. A ``CTRL`` write with
bits 0 to 2 at 0 changes nothing and completes in the access phase's first cycle. Constants are signed two's
complement where marked.

==========  ===============  ====  =========================================================  =================
address     name             type  fields                                                     reset
==========  ===============  ====  =========================================================  =================
0x000       ``ID``           RO    31:0 identification                                        0x48534531
0x004       ``CTRL``         WO    0 ``COMMIT``, 1 ``CLEAR``, 2 ``CLEAR_DROPPED`` (eco)       reads 0
0x008       ``STATUS``       RO    0 ``COMMIT_BUSY``, 1 ``CORE_READY``                        0
0x010       ``SEED``         RW    15:0 ``window``, 27:16 ``tol_mid``                         256, 32
0x014       ``SEARCH``       RW    11:0 ``tol_search``, 27:16 ``margin``                      16, 64
0x018       ``STEREO``       RW    11:0 ``ywin``, 19:16 ``y_min``                             2048, 3
0x020       ``GEOM0_0``      RW    11:0 ``B``, 27:16 ``C`` (signed) for case 0, layer 0       see below
...         ...                    nine registers for case 0 (0x020 to 0x040)
0x044       ``GEOM1_0``      RW    nine registers for case 1 (0x044 to 0x064)                 see below
0x070       ``SLOPE0``       RW    11:0 ``K0``, 27:16 ``K1`` (signed)                         38, -38
0x074       ``SLOPE1``       RW    11:0 ``K2``, 27:16 ``K3`` (signed)                         35, -35
0x078       ``SLOPE2``       RW    11:0 ``K4``, 27:16 ``K5`` (signed)                         32, -32
0x080       counters         RO    23:0, in the order ``events``, ``hits_loaded``,            0 (``rst_n``)
                                   ``hits_overflow``, ``hits_invalid``, ``candidates``,
                                   ``candidates_dropped``, ``tracks``, ``clones_dropped``,
                                   ``stereo_excess`` (0x080 to 0x0A0)
0x0A4       ``LOAD_STATUS``  RO    0 ``HITS_DROPPED`` (eco)                                   0 (``rst_n``)
0x0A8       ``X_DEAD``       RW    5:0 dead x layers, bit ``j`` for x layer ``j`` (eco3)      0
==========  ===============  ====  =========================================================  =================

Fields marked (eco) exist from revision eco on. In the base and eco1 revisions 0x0A4 is an unlisted address and CTRL
bit 2 is ignored. ``X_DEAD`` exists in revision eco3, the second stepping of the 100 MHz grade, and in the compact outline of
release 3.0, which carries late change 3 in its RTL. In every other revision, release 2.0 included, 0x0A8 is an
unlisted address.

The counters and ``LOAD_STATUS`` are kept in the core, so only ``rst_n`` returns them to 0 and ``presetn`` leaves
them. In ``STATUS``, ``COMMIT_BUSY`` returns to 0 with ``presetn`` and ``CORE_READY`` with ``rst_n``. The other
registers are reset by ``presetn``.

The geometry register of case ``c`` and predicted layer ``i`` is at ``0x020 + 36*c + 4*i``. Layers ``i = 0, 1, 2``
are the searched x layers of stations 0, 1 and 2 (x2 layers for case 0, x1 layers for case 1), and ``i = 3..8`` are
the stereo layers ``l = i - 3``. The defaults follow stations one unit of ``z`` apart with layers 0.05 apart inside a
station.

=====  ==========================================  ==========================================
``i``  case 0 (``B``, ``C``)                       case 1 (``B``, ``C``)
=====  ==========================================  ==========================================
0      -218, 185                                   -294, 339
1      38, 6                                       -38, 6
2      294, 339                                    218, 185
3      -243, 231                                   -282, 310
4      -230, 207                                   -269, 282
5      13, 1                                       -26, 3
6      26, 3                                       -13, 1
7      269, 282                                    230, 207
8      282, 310                                    243, 231
=====  ==========================================  ==========================================

Writes to ``SEED`` through ``SLOPE2`` and to ``X_DEAD`` go to staging registers and complete at once. Reads return
the staged values. Writing 1 to ``COMMIT`` copies the staged set into the transfer register and sends it to the core,
which applies it at the next event boundary at which it holds no work. ``COMMIT_BUSY`` is 1 from that write until the
core has taken the set. With the core configured and holding no work, it reads 0 again within ten ``pclk`` cycles of
the write. ``CORE_READY`` is 1 while the core is out of reset and configured. It passes a two-flop synchronizer. A
read returns 0 when ``rst_n`` fell four or more ``pclk`` cycles before its first access edge and ``hit_ready`` has not
risen since, and 1 when ``hit_ready`` rose four or more ``pclk`` cycles before it and ``rst_n`` has not fallen since.

Load status
-----------

From revision eco on, ``HITS_DROPPED`` tells the acquisition software that hits were lost because a layer already
held 128 hits of its event. The core sets the bit in every ``clk`` cycle in which the loader drops a hit for that
reason, which is every hit that ``hits_overflow`` counts. A hit dropped for an invalid tag does not set it. The bit
stays set until a write of 1 to ``CLEAR_DROPPED`` clears it, or the core reset does.

A read of ``LOAD_STATUS`` is a plain register read, like one of ``ID`` or ``STATUS``. It completes in the access
phase's first cycle, never ends with ``apb_pslverr`` and does not need the core. It returns the bit as a two-flop
synchronizer in the register file passes it on, with bits 31:1 at 0. A write of 1 to ``CLEAR_DROPPED`` reaches the
core in the command request, like ``CLEAR``, and needs the core in the same way. Writing 0 to bit 2 leaves the bit as
it is. For example, software that reads ``LOAD_STATUS`` as 1 first writes 0x4 (``CLEAR_DROPPED``), then reads
``hits_overflow`` and subtracts its previous reading modulo 2^24 to learn how many hits were lost. A drop after the
clear sets the bit again, so a later poll sees it. Writing 0x6 instead clears both in one command, but it discards
the drops between the last counter read and the clear.

The bit is a ``clk`` flop that only ``rst_n`` resets. Its synchronizer is not reset, like the one of the core's live
flag, so it follows the core through an APB reset. While the core is in reset the bit is 0 and a read returns 0. After
``presetn`` alone the first read returns the bit as it was before. The clear travels in the command word, which the
register file holds while ``cmd_req`` is up and the core reads only after the synchronized request.

Release 1.0 carried the bit in the counter snapshot, so a read of ``LOAD_STATUS`` worked like a counter read and
failed while the core was in reset. ECO 2 is made in metal on spare cells, and that read path needed changes to the
register file's transfer state machine, ``apb_pready``, ``apb_pslverr`` and the commit state. The synchronized read
changes only bit 0 of the read data and adds the two synchronizer flops.

=========================================================  ==========================================================
case                                                       ``HITS_DROPPED`` afterwards
=========================================================  ==========================================================
``CLEAR`` alone                                            unchanged (the counters are cleared)
``CLEAR_DROPPED`` alone                                    0 (the counters are unchanged)
``CLEAR`` and ``CLEAR_DROPPED`` in one write               0, in the same ``clk`` cycle as the counters, by one
                                                           command
``COMMIT`` and ``CLEAR_DROPPED`` in one write              0, and the staged set is committed after the clear
a drop in the cycle the core takes ``CLEAR_DROPPED``       1 (the set wins)
the same, with ``CLEAR`` also in the command               1, while ``hits_overflow`` reads 0 (the drop is not
                                                           counted)
a drop in any later cycle                                  1
``rst_n`` alone                                            0
``presetn`` alone                                          unchanged, so the first read after the reset returns 1 if
                                                           the bit was set
=========================================================  ==========================================================

The table gives the bit inside the core. A read of ``LOAD_STATUS`` returns the bit as the synchronizer's first flop
took it at the ``pclk`` edge three before the read's first access edge (the ``pclk`` edge at which ``apb_psel`` and
``apb_penable`` are first both high), and a change after that edge shows only in a later read. A change near that
edge may show in this read or only in the next one.

A ``CLEAR_DROPPED`` write completes three ``pclk`` edges after the synchronizer's first flop has taken the cleared
bit, because the core raises its acknowledge at the ``clk`` edge at which the clear acts, the acknowledge passes a
synchronizer of the same depth sampled at the same edges, and ``apb_pready`` rises one edge after the synchronized
acknowledge is seen. A read in the first ``pclk`` cycle after the write (its setup edge at the first edge after the
completing one) therefore returns 0, unless a drop has set the bit again, with two ``pclk`` cycles to spare. In the
same way a read returns 0 when the core reset started before the ``pclk`` edge three before its first access edge,
and may return the bit from before the reset when the core reset started later.

The rows on a drop that meets a clear name a cycle inside the core, which the ports fix to within one ``clk`` edge. A
dropped hit sets ``HITS_DROPPED`` (and counts in ``hits_overflow``) at the third ``clk`` edge after the edge at which
its word moved on the hit port, when the loader takes the word at once, that is when it owns the word's half and
holds no earlier word. A word that waits inside the block is later by the cycles it waits. The core takes a clear or a
counter snapshot in the ``clk`` cycle that begins at the second or third ``clk`` edge after the transfer's first
access edge, and the clear or the copy acts at the edge that ends that cycle. This holds when the previous transfer
that used the same handshake completed at least three ``pclk`` cycles before this one's setup edge, since otherwise
the request waits for that handshake to end.

A ``LOAD_STATUS`` read sees a dropped word when the bit, set at the third ``clk`` edge after the word moved, is set
before the ``pclk`` edge three before the read's first access edge. With ``pclk`` at 25 MHz, three ``pclk`` cycles are
9.6 ``clk`` cycles at 12.5 ns and 12 at 10 ns, so a ``LOAD_STATUS`` read sees a drop some ten or twelve ``clk`` cycles
later than a counter read does. Numbering the ``clk`` edges so that edge 0 is the last one at or before the first access
edge of the transfer in the column's heading, every ``LOAD_STATUS`` read sees a word moved at edge -4 - N or earlier,
where N is the number of whole ``clk`` cycles in three ``pclk`` cycles. That is edge -13 at 12.5 ns (N = 9) and edge -16
at 10 ns (N = 12). No read sees a word moved two edges later or after, and a word at the edge between shows or not,
depending on where the first access edge falls in its ``clk`` cycle. The counter read and the clears do not depend on
the ratio of the clocks. A single dropped word gives:

==========================  =================  ===============  ===============  =================  =================
word moved at ``clk`` edge  ``HITS_DROPPED``   ``LOAD_STATUS``  ``LOAD_STATUS``  ``hits_overflow``  ``hits_overflow``
                            after              read, 12.5 ns    read, 10 ns      read               after ``CLEAR``
                            ``CLEAR_DROPPED``  (bit 0 before)   (bit 0 before)   (count before)
==========================  =================  ===============  ===============  =================  =================
-16 or earlier              0                  1                1                counted            0
-15                         0                  1                0 or 1           counted            0
-14 or -13                  0                  1                0                counted            0
-12                         0                  0 or 1           0                counted            0
-11 to -1                   0                  0                0                counted            0
0                           0 or 1             0                0                counted or not     0
1                           1                  0                0                not counted        0 or 1
2 or later                  1                  0                0                not counted        1
==========================  =================  ===============  ===============  =================  =================

A drop that a read does not see shows in the next read that the same rule allows.

Dead x layers
-------------

In revision eco3 and release 3.0 ``X_DEAD`` marks x layers whose fiber modules are dead. Bit ``j`` marks x layer ``j``, which holds
tag 0, 3, 4, 7, 8 or 11 for ``j`` = 0 to 5. Bits 31:6 read 0 and ignore writes. The block specification, section Dead
x layers, gives the seeding and the accept rule that the bits select. This section gives what they change in the track
word and the clone filter, and the outcome of each case. While ``X_DEAD`` is 0, every word and register is that of
release 2.0.

A track has no hit in a searched layer of its case where no hit was found within the tolerance. An accepted track has
at most two such layers, and two only when at least one of them is dead. The track word names them as follows:

* Bits 57:55 name the lowest-numbered live searched layer without a hit. Where there is none, they name the
  lowest-numbered dead searched layer without a hit, and where there is none either, they read 7.
* Of the case's two other searched layers, bit 42 is set when the lower-numbered one has no hit, and bit 43 when the
  higher-numbered one has none. At most one of the two bits is set, and both are 0 when bits 57:55 read 7.
* The index field of every layer without a hit is 0.

A layer of a track has a hit unless bits 57:55 name it or bits 43:42 mark it. The clone filter counts x layer ``j`` as
shared when both tracks have a hit there and their indices in that layer are equal, and it drops a near-cut track
that shares four or more layers, as before.

For example, take ``X_DEAD`` = 0x02, which marks x layer 1 (tag 3) dead. Case 1 forms no candidate and case 0 seeds
from every tag-0 entry. A case-0 candidate with its seed hits in x layers 0, 2 and 4, a found hit in x layer 3 and none
in x layers 1 and 5 counts layers 1 and 3 and is accepted with four x hits (at ``X_DEAD`` = 0 it is rejected). Its
word has 5 in bits 57:55, since layer 5 is live. Of layers 1 and 3, layer 1 has no hit, so bit 42 is 1 and bit 43 is
0. The index fields of layers 1 (bits 13:7) and 5 (bits 41:35) are 0. If a second near-cut track of the event has the
same hits in x layers 0, 2 and 3 and also misses layers 1 and 5, the two share three layers, not four, and both are
sent.

With ``X_DEAD`` = 0x0A (x layers 1 and 3), a case-0 candidate whose only searched hit is in x layer 5 is accepted. No
live searched layer lacks a hit, so bits 57:55 read 1, and of layers 3 and 5 the lower one has no hit, so bit 42 is 1.
A case-0 candidate without a found hit in any of x layers 1, 3 and 5 is rejected, although two of its layers count.

With dead bits in one set only, one case seeds the event:

==========  ==================  ================================================  ===================================
``X_DEAD``  dead x layer (tag)  seeding                                           x layers a track may miss
==========  ==================  ================================================  ===================================
0x01        0 (tag 0)           case 1 from every tag-3 hit, case 0 none          one of 0, 2 and 4, or 0 with 2 or 4
0x04        2 (tag 4)           case 1 from every tag-3 hit, case 0 none          one of 0, 2 and 4, or 2 with 0 or 4
0x10        4 (tag 8)           case 1 from every tag-3 hit, case 0 none          one of 0, 2 and 4, or 4 with 0 or 2
0x02        1 (tag 3)           case 0 from every tag-0 entry, case 1 none        one of 1, 3 and 5, or 1 with 3 or 5
0x08        3 (tag 7)           case 0 from every tag-0 entry, case 1 none        one of 1, 3 and 5, or 3 with 1 or 5
0x20        5 (tag 11)          case 0 from every tag-0 entry, case 1 none        one of 1, 3 and 5, or 5 with 1 or 3
==========  ==================  ================================================  ===================================

Every track of such an event carries the seeding case in bit 58 and has hits in that case's three triplet layers. A
track that misses one of them is lost, also where release 2.0 would have found it in the other case. For 0x01, 0x04
and 0x10 the cut is -32768, so neither case-1 drop rule applies and the clone filter sees near-cut tracks only within
``margin`` of -32768. For 0x02, 0x08 and 0x20 the cut and the near-cut rule are as at 0.

One case seeding the whole event makes its limit of 128 candidates bind sooner in a full event. For example, with 128
tag-0 hits that give two candidates each, case 0 forms 128 candidates from entries 0 to 63 at ``X_DEAD`` = 0 and leaves
the tracks above the cut to case 1. At 0x02 it forms the same 128 and counts the 128 candidates of entries 64 to 127 in
``candidates_dropped``, and case 1 forms none, so the tracks above the cut are lost.

==============================================  ====================================================================
case                                            outcome
==============================================  ====================================================================
dead bits in both sets (for example 0x03)       The cases split the event at the cut as at 0, and each counts its
                                                own dead searched layers. A track without a hit in a dead triplet
                                                layer of its own case is not seeded by that case. It is lost, apart
                                                from the case-0 tracks near the cut that case 1 still finds
                                                (specification, section Miss patterns). At 0x03 a case-0 track
                                                needs a hit in x layer 0 and may miss what the row of 0x02 gives,
                                                and a case-1 track needs a hit in x layer 1 and may miss what the
                                                row of 0x01 gives.
two dead searched layers of one case            For example 0x0A, 0x22 or 0x28 for case 0, and 0x05, 0x11 or 0x14
                                                for case 1. The bits lie in one set, so this case seeds the event
                                                as in the table above and the other case forms no candidate. A
                                                track needs a found hit in at least one of its searched layers and
                                                may miss the other two. A candidate without a found hit in any
                                                searched layer is rejected.
three dead searched layers of one case          0x2A for case 0 and 0x15 for case 1. As for two, and every triplet
                                                layer of the other case is dead.
a dead layer that has hits                      The layer is searched as at 0. A hit found there is reported with
                                                its index, counts as a found hit (also for the rule of one found
                                                hit) and counts for the clone filter. In a triplet layer its hits
                                                seed where their case still seeds (dead bits in both sets) and seed
                                                nothing where the other case seeds the event.
``X_DEAD`` written during an event              The write completes at once and changes the staged value, which a
                                                read returns. The core keeps the value it applied until a
                                                ``COMMIT`` carries the new one, which the core applies at the next
                                                event boundary at which it holds no work, so every event runs with
                                                one value.
``X_DEAD`` written while ``COMMIT_BUSY`` is 1   The write completes at once and changes the staged value only. The
                                                commit in flight carries the value staged at its ``COMMIT`` write,
                                                and the new value needs a further ``COMMIT`` once ``COMMIT_BUSY``
                                                is 0 (one before fails, see APB transfers). A ``COMMIT`` written
                                                while the core reloads after ``rst_n`` carries the set staged at
                                                its write, as every ``COMMIT`` does.
``presetn`` during an event                     The staged value returns to 0, so a read returns 0, and the transfer
                                                register returns to the defaults with ``X_DEAD`` at 0. The core
                                                keeps the value it applied, and the event and those after it run
                                                with it until the next commit. A ``COMMIT`` held through the reset
                                                commits 0, and after a later ``rst_n`` alone the core reloads the
                                                defaults with ``X_DEAD`` at 0.
``rst_n`` during an event                       The event's words that have not left are lost, as in any core
                                                reset, and the core's value is 0 while the reset is active. The core
                                                then reloads the last committed set, ``X_DEAD`` included, before
                                                ``hit_ready`` rises, so every event taken after the reset runs with
                                                the committed value. The staged value is unchanged.
scan shift                                      Every flop that holds ``X_DEAD`` or a copy of it is in a scan chain.
                                                In the metal stepping these are spare flops of release 2.0, so the
                                                chains keep their lengths. Shift overwrites these flops like every
                                                other. Function resumes after both resets, with ``presetn``
                                                asserted before ``rst_n`` ends, and the core then runs on the
                                                defaults with ``X_DEAD`` at 0.
==============================================  ====================================================================

APB transfers
-------------

Every transfer completes with ``apb_pready`` high. Staging writes, reads of ``ID``, ``STATUS``, ``LOAD_STATUS`` and the
staging registers, and commits complete in the access phase's first cycle. A counter read and a ``CLEAR`` write need the
core and complete within 20 ``pclk`` cycles, counted from the first access edge to the completing edge. From revision
eco on, a write with ``CLEAR_DROPPED`` counts as a ``CLEAR`` write, in this rule and in the table below, while a read of
``LOAD_STATUS`` never needs the core.

A counter read takes its counter from ``apb_paddr`` in the cycle in which the core's snapshot arrives. APB holds the
address through the transfer, so that is the addressed counter. A master that changes the address during the wait
reads the counter that bits 5:2 of the new address number (0 to 8, in the order of the register table), or 0 for a
number from 9 to 15.

The register file takes the core as in reset until its synchronized copy of the core's live flag is high. The core
raises that flag 16 ``clk`` cycles after its synchronized reset release, which passes one more flop on its way to each
unit, so about 19 ``clk`` cycles after ``rst_n`` ends, and the register file sees it two ``pclk`` cycles later (about
300 ns in all). A core access (a counter read or
a ``CLEAR`` write) in that time fails like one made during the reset. The flag's synchronizer is not reset by
``presetn``, so after an APB reset alone a core access goes ahead at once, and the counters and the core's other state
are those from before that reset.

A core reset reaches the register file only through that synchronizer. The core's acknowledge comes through another
one of the same depth. Both sample their inputs at the same ``pclk`` edge, two edges before ``apb_pready`` rises, and
the register file checks the live flag first. A core reset that starts within the last three ``pclk`` cycles before the
edge at which a core access completes (``apb_psel``, ``apb_penable`` and ``apb_pready`` high) can therefore come after
the acknowledge has been seen. The access may then complete without ``apb_pslverr``: a read returns the values the
core copied before the reset, and a clear has acted before it. Inside that window either outcome is allowed. A core
reset that starts earlier in the access gives the outcome in the table.

The register file checks a ``CTRL`` write in this order. A write with ``COMMIT`` while ``COMMIT_BUSY`` is 1 fails at
once. Otherwise a write with ``CLEAR`` needs the core, and its ``COMMIT``, if set, is accepted only when the command
completes without error. Otherwise ``COMMIT`` is accepted.

A transfer held through the APB reset is decoded again once the reset ends. A ``CLEAR`` write whose command the core
took before the reset is then carried out a second time, so it acts once or twice, and the cycle in which the core
takes it, in the rows of Load status, means the last take. A drop between the two takes is undone by the second:
``HITS_DROPPED`` ends at 0 after ``CLEAR_DROPPED``, and ``hits_overflow`` does not count it after ``CLEAR``. A
``COMMIT`` held through the APB reset commits the staging registers as the reset left them, so the core receives the
defaults. Before them it may apply the set of the first run, if that run's request reached the core before the reset.

A transfer that its master abandons in the APB reset ends there. A ``CLEAR`` or ``COMMIT`` in it may have acted, and
nothing else changes.

In the table, the first cycle after ``presetn`` is the one after its synchronized release, two ``pclk`` edges after
``presetn`` rises. A transfer begun before then waits for the release and then completes as in the row for that
cycle.

==========================================================  ===================================================
case                                                        outcome
==========================================================  ===================================================
``COMMIT`` while ``COMMIT_BUSY`` is 1                       ``apb_pslverr``, nothing changes
``COMMIT`` and ``CLEAR`` while ``COMMIT_BUSY`` is 1         ``apb_pslverr`` at once, nothing changes (no clear)
counter read or ``CLEAR`` while the core is in reset        ``apb_pslverr``, read data 0, nothing changes
``COMMIT`` and ``CLEAR`` while the core is in reset         ``apb_pslverr``, nothing changes (no commit)
core reset during a counter read or ``CLEAR``               ``apb_pslverr``, read data 0, except in the last
                                                            three ``pclk`` cycles, where either outcome is
                                                            allowed (see above)
``COMMIT`` while the core is in reset                       accepted, the core takes the set as its reload
transfer held through the APB reset                         completes after the reset ends
``CLEAR`` held through the APB reset                        completes after the reset, acts once or twice
``COMMIT`` held through the APB reset                       completes after the reset, commits the defaults
``COMMIT`` and ``CLEAR`` in one write                       both act, the clear first
core access in the first ``pclk`` cycle after ``rst_n``     ``apb_pslverr``, read data 0, nothing changes
core access in the first ``pclk`` cycle after ``presetn``   goes ahead, a read returns the current values
``LOAD_STATUS`` read while the core is in reset             completes at once without ``apb_pslverr``, reads 0
                                                            once the reset is three ``pclk`` edges old (see Load
                                                            status)
core reset during a ``LOAD_STATUS`` read                    completes at once without ``apb_pslverr``, with the
                                                            bit from before the reset or 0 (see Load status)
``LOAD_STATUS`` read in the first cycle after ``rst_n``     completes at once without ``apb_pslverr``, reads 0
                                                            when the core reset started three or more ``pclk``
                                                            edges before its first access edge (see Load status)
``LOAD_STATUS`` read in the first cycle after ``presetn``   completes at once, returns the bit as it was before the
                                                            reset
==========================================================  ===================================================

Where requests meet
-------------------

================================================================  =============================================
requests                                                          outcome
================================================================  =============================================
a counter event in the same cycle as the clear                    the event is not counted
a counter event in the same cycle as a snapshot                   it shows in the next snapshot
a ``COMMIT`` while the core reloads after its reset               it carries the set staged at its write.
                                                                  Before the register file has seen the core's
                                                                  live flag its transfer is the reload, later
                                                                  it follows the reload as a second transfer.
two clones of one track in one event                              the one whose search ends first is sent
================================================================  =============================================

Inside the block, a loader write and a triplet-former read of one SRAM port in the same cycle are served write first,
and search lanes that want one bank in the same cycle are served in a fixed order. Neither is visible at the ports
except as timing.
