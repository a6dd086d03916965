=========================================
RDEC Soft-Input Raptor Decoder
=========================================

-----------------------------------------
Specification
-----------------------------------------

1. Design
=========

RDEC decodes the Raptor code of one received carrier in a satellite broadband
terminal modem. It sits between the demapper and the link buffer, and the modem
holds one instance per carrier. The block takes the 6-bit channel LLRs of one
frame on a 128-bit AXI4-Stream port, runs layered offset min-sum over the LT
checks and the LDPC precode checks of that frame, and sends the 1,728 decoded
information bits and a status beat on a 64-bit AXI4-Stream port. The partition
table, the offsets and the iteration limit are written over AXI4-Lite.

The decoder stores only check-to-bit messages. Posteriors live in five two-port
banks, messages in two single-port memories and channel LLRs in one single-port
memory. Eight rows of a block row are processed every cycle, one in each of
eight check units, and each row touches one word of each of the five posterior
banks, so the datapath has 8 x 5 = 40 lanes. The block is one flat hard macro on
ASAP7, with the design level, top module and sign-off configuration all named
``rdec``.

The figures below summarize the block. Each is derived in the section named,
and a measured figure names its run in the run table (RDEC runs, section 1).

==========================================  ===============================  =======
Figure                                      Value                            Section
==========================================  ===============================  =======
Information bits per frame                  1,728                            2.1
Precoded bits                               1,920 (20 block columns of 96)   2.1
LT checks per frame (n_lt)                  2,160 to 4,937 (rate 0.8 to      2.6
                                            0.35)
Rows per cycle, datapath lanes              8, 40                            2.7
core_clk, cfg_clk                           1.0 GHz, 500 MHz (2:1); 1.1      10.1, 15
                                            GHz, 550 MHz in the 1.1 GHz
                                            grade
Loop latency, read edge to write edge       11 cycles (LT), 13 (precode)     5.2
Iteration at rate 0.35, default table       374 cycles (N_R = 24)            8.2
Frame at rate 0.35, 20 iterations           7,957 cycles, 217.2 Mb/s (B1)    8.4
Synthesized cells, flops                    68,218, 13,592 (R4)              12
Die outline                                 231.66 x 154.44 um (R4)          11.1
Utilization, routed                         54.57%, target 53 to 55% (R9)    11.1
==========================================  ===============================  =======

2. Code
=======

2.1 Bits and block columns
--------------------------

The circulant size is Z = 96. The 1,920 precoded bits form 20 block columns
c = 0 to 19, and bit n = 96c + j sits at column j (0 to 95) of block column c.
Block columns 0 to 17 carry the 1,728 information bits (n = 0 to 1,727), and
block columns 18 and 19 carry the precode parity. Posterior bank b (0 to 4)
holds block columns 4b to 4b + 3.

2.2 LT base matrix
------------------

The LT part has 36 block rows R = 0 to 35. Block row R holds exactly one
circulant in each bank, given by the entry (c[R][b], s[R][b]) with
c[R][b] in 4b to 4b + 3 and shift s[R][b] in 0 to 95. Source row r (0 to 95)
of block row R has five edges, and edge b joins bit (c[R][b], (r + s[R][b]) mod
96). Every source row therefore has weight 5 with one edge in each bank.

2.3 Precode
-----------

The precode has two block rows P = 0 and 1. Each holds three entries in every
bank, (cp[P][b][k], sp[P][b][k]) for k = 0, 1, 2, with three distinct block
columns of the bank. Row r of block row P is a parity check over its 15 bits
(cp[P][b][k], (r + sp[P][b][k]) mod 96), so every precode check has degree 15.

Block row 0 contains block column 18 and not 19, and block row 1 contains both.
The parity part is block triangular with single circulants and is invertible
over GF(2), so encoding is systematic. Block column 18 follows from row 0, whose
other bits are all information bits, and block 19 then follows from row 1. Every
block column appears in at least one precode row, so every bit is written at
least once an iteration. The two rows share ten block columns.

2.4 Base matrix constraints
---------------------------

The base matrix is a design constant. A seeded, deterministic search in the
reference model (``model/code_search.py``) finds it, and
``model/gen_code_pkg.py`` writes it into ``rtl/rdec_code_pkg.sv`` and
``model/code_table.py``. The search keeps a matrix only when all of the
following hold:

* the base graph of LT and precode block rows has no 4-cycle
* every circulant has weight 1
* the expanded graph is connected
* the exact schedule of section 5, holds included, never reads a posterior word
  before its previous write-back has landed, for every LT block row count N_R
  from 1 to 36.

Weight-2 circulants are excluded because two shifts with one residue mod 12
would read and write one posterior word twice in a group. Three structural rules
make the schedule check pass, and their timing is derived in section 6.1. Two
consecutive LT block rows use different block columns in every bank, or the
same block column with equal shift residues mod 12. On every block column
shared by the two precode rows, the residue step (t1 - t0) mod 12 lies in 1 to
6, where t = s mod 12. LT block row 0 avoids the block columns of precode row 1
or passes the exact check.

2.5 Row draws
-------------

Each LT source row takes its partition and its edge permutation from a 32-bit
LFSR sequence b_n that is defined by the frame's seed. The first 32 bits are the
seed (b_j = seed bit j), and the recurrence is::

    b_(n+32) = b_n xor b_(n+10) xor b_(n+30) xor b_(n+31).

The characteristic polynomial x^32 + x^31 + x^30 + x^10 + 1 is the reciprocal
of the primitive x^32 + x^22 + x^2 + x + 1, so a nonzero seed gives the full
period. A seed of 0 is a header error. The sequence restarts from the seed at
every iteration, so every iteration draws the same rows.

Source rows are drawn in LT processing order. The row on lane i of group g of
LT block row R has draw index k = 8(12R + g) + i and uses the 13 bits
d_j = b_(13k + j), j = 0 to 12. Its partition table index is d_0 to d_5 (d_0
is the least significant bit), and its permutation index is d_6 to d_12 (d_6
least significant). One LT group consumes 104 bits.

2.6 Partitions and LT checks
----------------------------

The partition table has 64 entries, each a 4-bit boundary mask m. Bit j of m
set places a segment boundary between positions j and j + 1 of the row. The
segments are the maximal runs of positions 0 to 4 without a boundary, numbered
s = 0, 1, ... from position 0, so position p lies in segment
seg(p) = popcount(m and (2^p - 1)), and the row splits into 1 + popcount(m)
LT checks (1 to 5).

The permutation table has 128 entries. PERM[x] is the (x mod 120)-th
permutation of (0, 1, 2, 3, 4) in lexicographic order, written as perm[p], the
bank at position p. Indices 120 to 127 repeat the first eight permutations.
Position p of the row carries the row's edge in bank perm[p], and LT check s of
the row is the XOR of the bits on the positions with seg(p) = s.

LT checks are numbered in processing order, by LT block row R, group g, lane i
and segment s. A frame uses its first n_lt checks (2,160 to 4,937), and channel
LLR k belongs to check k. N_R is the smallest number of LT block rows whose
checks reach n_lt. Checks with an index of n_lt or more do not exist, and their
positions are masked in the last block row. N_R above 36 is a capacity error.

The default partition table is the reset value of the configuration table. It
holds 51 masks with one boundary and 13 with two, so its mean is
(51 x 2 + 13 x 3) / 64 = 2.203 checks a source row. The masks are listed as
``DEFAULT_PARTITION`` in ``rtl/rdec_code_pkg.sv``.

2.7 Processing order
--------------------

Group g (0 to 11) of a block row processes rows g + 12i on lanes i = 0 to 7, so
a block row of 96 rows takes 96 / 8 = 12 groups. An LT group is one issue, which
reads one word from each bank and one message word. A precode group is three
issues (subs k = 0, 1, 2), and sub k reads entry k of every bank and one message
word. Each check unit (one per lane) resolves one to five LT checks of its row
with their channel LLRs, or accumulates one precode check over three cycles.

The LT bit order and the order of the LFSR draws both follow this order at eight
rows per cycle, and both are part of the code. A build with six rows per cycle
would group rows 0, 16, 32 and so on, and would decode a different code. Only
eight rows per cycle is built (ROWS = 8 in ``rtl/rdec_pkg.sv``).

3. Number formats and arithmetic
================================

3.1 Formats
-----------

All values are two's complement and saturate symmetrically. The formats are
listed below.

==================  =====  ===========  =========
Value               Bits   Range        Saturate
==================  =====  ===========  =========
Channel LLR         6      -31 to 31    sat6
Message             6      -31 to 31    sat6
Posterior           8      -127 to 127  sat8
Offsets beta_lt,    4      0 to 15      unsigned
beta_pre
==================  =====  ===========  =========

An LLR of -32 on the input is taken as -31. sign(x) is 1 for x < 0 and 0
otherwise. The decoded bit of a posterior is its sign, so a posterior of 0
decodes as 0.

3.2 Check update
----------------

The rules below are bit-exact with the reference model (``model/rdec_model.py``).
For every edge of a row, the bit-to-check value is q = sat8(P - m_old), where P
is the posterior as read and m_old the message stored for the edge. In the first
iteration of a frame every m_old is taken as 0. The magnitude used in the
minimum is ``a = min(|q|, 31)``. A minimum over an empty set is 31.

For position p of an LT check with positions S and channel LLR L, the new
message has the magnitude and sign below::

    mag = max(min(|L|, min over u in S, u != p of a_u) - beta_lt, 0)

    sgn = sign(L) xor (xor over u in S, u != p of sign(q_u))

A check of one position therefore sends ``max(|L| - beta_lt, 0)`` with the sign
of L.

For edge p of a precode check over its 15 edges::

    mag = max(min over u != p of a_u - beta_pre, 0)

    sgn = xor over u != p of sign(q_u)

The new message is m_new = -mag when sgn = 1 and mag otherwise, and the new
posterior is P_new = sat8(q + m_new). A masked LT position (check index n_lt or
more) gets m_new = 0, so its posterior is written back as q.

3.3 Start of a frame
--------------------

Posteriors are 0 at the start of a frame. The five banks are cleared by writing
zeros to addresses 0 to 47 in the first 48 cycles after the header. The message
memories are never cleared, because the first iteration reads every old message
as 0. beta_lt and beta_pre come from the frame's configuration copy, and both
reset to 1.

4. Memories and word formats
============================

4.1 Macros
----------

All eight macros are clocked by core_clk and sit behind wrapper modules
(``rdec_post_mem``, ``rdec_msg_mem``, ``rdec_llr_mem``). The macros and their use
are listed below.

==================  =================  =====  ===========  ===================
Memory              Macro              Count  Words used   Word
==================  =================  =====  ===========  ===================
Posterior bank b    fakeregfile_64x64  5      48 of 64     eight 8-bit
                    (two-port)                             posteriors
Check messages      fakeram7_256x256   2      252 of 256   40 six-bit messages
                    (single-port)                          (240 of 256 bits)
Channel LLRs        fakeram_256x128    1      236 of 256   21 six-bit LLRs
                    (single-port)                          (126 of 128 bits)
==================  =================  =====  ===========  ===================

The posterior write mask is tied to all ones, and bits 255 to 240 of a message
word and bits 127 and 126 of an LLR word are written as 0. The kit's simulation
model of the two-port register file has the wrong ports, so the project carries
its own model (``rtl/sim/fakeregfile_64x64.sv``) with the LEF and Liberty pins.
It reads at rclk when ren_in is set, writes at wclk when wen_in is set, and
returns X for a read and a write of one address at one edge, which the design
never issues.

4.2 Posterior banks
-------------------

Word w (0 to 11) of block column c holds the posteriors of columns w + 12j of
that block column, with column w + 12j in lane j (bits 8j + 7 to 8j). It is
stored in bank b = c div 4 at address a = 12(c - 4b) + w. A bank therefore uses
4 x 12 = 48 of its 64 words.

Because the eight rows of a group are 12 apart, a circulant shift reads exactly
one word and rotates its lanes. For a bank entry (c, s) and group g, let
t = s mod 12, q = s div 12, w = (g + t) mod 12, carry = 1 when g + t >= 12, and
rot = (q + carry) mod 8. Row g + 12i (lane i) takes word lane (i + rot) mod 8 of
word w, because g + 12i + s = w + 12(i + q + carry), taken mod 96. On
write-back, word lane j gets lane (j - rot) mod 8.

4.3 Message memories
--------------------

Message words are numbered in iteration order. Precode block row P, group g,
sub k uses word v = 36P + 3g + k (v = 0 to 71), and LT block row R, group g uses
word v = 72 + 12R + g. Word v lives in macro v mod 2 at address v div 2. The
message of lane i and bank b occupies bits 30i + 6b + 5 to 30i + 6b. In an LT
word the messages are kept in bank order, not position order.

An iteration uses 72 + 12 N_R words. Two macros hold 512, so
72 + 12 N_R <= 512 gives N_R <= 36.7, and the capacity is 36 LT block rows
(3,456 source rows, 504 words, 252 a macro).

4.4 LLR memory and window
-------------------------

LLR beat j is written unchanged to address j of the LLR memory, with LLR
21j + p in bits 6p + 5 to 6p. The longest frame needs ceil(4,937 / 21) = 236
words of the 256.

During decoding the LLR window reads the memory from address 0 at every
iteration and hands each LT group its LLRs in check order, lane 0 first. A group
needs at most 8 x 5 = 40 LLRs, and the memory delivers 21 a cycle. The window
holds 64 LLRs, the largest group plus one word in flight (40 + 21 = 61) rounded
up to a power of two. Its rules are given in section 6.4.

5. Schedule and pipeline
========================

5.1 Iteration order
-------------------

Every iteration issues in the order below, at most one issue a cycle.

1. Precode block row 0, groups 0 to 11, each as three consecutive issues (subs
   0, 1, 2).
2. Precode block row 1 in the same way, which brings the precode to 72 issues.
3. Two idle cycles (section 6.2).
4. LT block rows 0 to N_R - 1, groups 0 to 11, one issue each. In the first
   iteration N_R is found by counting checks, and the last block row is the one
   in which the count reaches n_lt. The last block row is always issued in
   full, with the positions of checks n_lt and above masked.
5. Drain. The first issue of the next iteration comes exactly 13 cycles after
   the last LT issue (12 idle cycles), at the end of every iteration and before
   the output phase.

An iteration therefore lasts 72 + 2 + 12 N_R + 12 = 86 + 12 N_R cycles, plus
the cycles held by the LLR window (section 6.4).

5.2 Pipeline stages
-------------------

Cycle 0 of an issue is the cycle in which its read addresses are at the macro
pins. The macros capture them at the end of cycle 0 (the read edge), and stage n
is cycle n after issue. The stages are listed below. A precode sub passes two
more cycles of accumulation, so its stages from the new message on are two
cycles later, in parentheses.

=========  ==========================================  ==============================
Cycle      LT issue                                    Precode sub
=========  ==========================================  ==============================
0          read addresses at the macro pins            same
1          SRAM access, circulant rotate, message      same
           macro select
2          subtract old message, sat8 (q)              same
3          permute, bank order to position order       identity
4, 5       segmented minimum with channel LLRs         accumulate min1, min2, index
           (LLRs registered for cycle 4)               and sign over the three subs
(6, 7)     none                                        two accumulate and delay
                                                       cycles
6 (8)      offset, sign, new message                   same, from the group totals
7 (9)      inverse permute                             identity
8 (10)     add, sat8 (new posterior)                   same
9 (11)     inverse rotate                              same
10 (12)    transport register toward the macros        same
11 (13)    write registers at the macro pins, macro    same
           write at the end of the cycle (write edge)
=========  ==========================================  ==============================

The loop latency, from read edge to write edge, is 11 cycles for LT issues and
13 for precode issues, and it never varies. The message write-back of an issue
happens in the same cycle as its posterior write-back. The sequencer, the row
generator and the LLR window hand the datapath registered control with the read
data in cycle 1, and the LLRs in cycle 4.

6. Hazards
==========

6.1 Posterior words
-------------------

The write edge of an issue must come strictly before the next read edge of the
same posterior word. Within one block row, group g reads word (g + t) mod 12 of
each of its block columns, and this takes every value once over the 12 groups,
so a word can only be read again by a later block row. The cases are as follows.

* Consecutive LT block rows on one block column with equal residues. Group g of
  row R + 1 reads the word that group g of row R read, at least 12 cycles later,
  and the write edge is 11 cycles after the first read. With different
  residues a later group could read the word 11 cycles or less after the first
  read, at or before its write edge, so the matrix excludes it.
* LT block rows two or more apart. Row R writes its last word 11 cycles after its
  group 11, at most 22 cycles after its group 0, and row R + 2 reads no earlier
  than 24 cycles after that group 0.
* Precode row 0 to precode row 1 on a shared block column. Sub k of group g of
  row 0 issues at cycle 3g + k and writes at 3g + k + 13. Row 1 reads the same
  word in group g' = (g - d) mod 12 at cycle 36 + 3g' + k', where d is the
  residue step. For g >= d the read follows the write when
  3d < 23 + k' - k, and the worst case (k = 2, k' = 0) gives d <= 6. For g < d
  the read comes at least 39 cycles after the write. A step of 0 would be safe for timing and is excluded only to keep
  the expanded graph connected.
* Precode row 1 to LT block row 0. Row 1 writes its last word at cycle 84, and
  LT group g' reads at 74 + g'. The search checks this case word by word.
* Last LT block row to the next iteration. The drain puts the next read edge 13
  cycles after the last LT issue, two cycles after its write edge, whatever N_R
  is.

Holds only delay later issues, so they never break the rule. The reference
model proves it statically over the exact schedule for every N_R from 1 to 36,
and there is no scoreboard in the RTL. An assertion in the sequencer checks the
rule in every simulation. The testbench's posterior bank model records the
latency from each read to the following write of the same address, and every
testbench run checks that write-backs land only 11 or 13 cycles after their
read.

6.2 Write ports at the change from precode to LT
------------------------------------------------

Every bank has one write port and each message macro one port. Precode issues 0
to 71 write at cycles 13 to 84. LT issue j, issued at cycle 74 + j, writes at
85 + j. Without the two idle cycles the first LT issue would be at cycle 72 and
would write at 83, together with precode issue 70. The two idle cycles remove
that overlap.

6.3 Message memories
--------------------

Consecutive issues use consecutive message words, which alternate between the two
macros. Every gap between issues is even (holds come in pairs, two idle cycles,
12 drain cycles), so the issue cycle of word v has the parity of v plus a
constant, across iterations too. A write-back lands 11 or 13 cycles after its
read, an odd number, so in that cycle the issue being read uses the other macro.
A read and a write therefore never meet in one single-port macro, and no two
write-backs land in one cycle.

6.4 LLR window holds
--------------------

The window keeps a counter F of the LLRs in the window plus those in flight,
with a capacity of 64. F and the LLR read address are reset to 0 in the first
cycle of every iteration. In every cycle, after this cycle's LT consumption (if
an LT group issues) is taken from F, one LLR word is read when F + 21 <= 64 and
the read address is below the number of LLR beats, and F grows by 21.

An LT group may issue in cycle T only when F at the start of T is at least its
consumption, which is the number of its checks with an index below n_lt.
Otherwise issue is held for two cycles (T and T + 1) and tried again. Held
cycles are counted as stalls in the status beat. The 74 cycles of precode and
idle issues fill the window to 63 before the first LT group. Holds therefore
become regular only when the groups consume more than 21 LLRs a cycle on
average, which is a table mean above 21 / 8 = 2.625 checks a row. The
precode-to-LT idle cycles and the drain are not stalls.

6.5 Other shared resources
--------------------------

The LLR memory is written only while a frame loads and read only while it
decodes. The posterior banks are written with zeros during the load, read and
written by the datapath during decoding, and read by the output unit after the
last drain. Frames never overlap, so no two of these meet.

7. Stop rule
============

An iteration holds when, over all its issues, the three conditions below are met.

1. Every precode check has even parity over its 15 posterior signs as read
   (after the rotate, in cycle 1).
2. No write-back changed the sign of the posterior it replaced.
3. No write-back wrote a posterior equal to 0.

With early stop enabled, decoding stops after the first iteration that holds.
Decoding always stops at the iteration limit (ITER_LIMIT, 1 to 63, where 0 is
taken as 1). The status beat reports the iterations used and whether the last
iteration held (converged), also with early stop disabled.

LT checks are left out of the rule because they compare against noisy channel
bits. Masked LT positions are written back unchanged and count in conditions 2
and 3 like any other write-back. Condition 3 keeps a frame of all-zero LLRs from
holding in its first iteration. There every posterior stays 0, every sign reads
0 and every parity is even, so without it the frame would be reported as
converged.

The last write edge of an iteration is 11 cycles after its last LT issue. The
decision is taken in the cycle after it and is ready before the first issue of
the next iteration, 13 cycles after the last LT issue.

The rule has a known weakness. Because it ignores the LT checks, an iteration
can hold on a precode codeword that is not the one sent, and the frame is then
reported as converged with residual bit errors. This has been seen in the
reference model. In a short run at rate 0.35 with the default table (BPSK over
AWGN, 12 frames a point, early stop on, iteration limit 20), the results below
were obtained. They show the behaviour and are not a performance figure.

=========  ================  ===============  ===========================
Eb/N0, dB  Frames in error   Bit errors       In error, reported
                                              converged
=========  ================  ===============  ===========================
2.0        6 of 12           10               2
3.0        3 of 12           4                2
4.0        0 of 12           0                0
=========  ================  ===============  ===========================

The converged bit is therefore not a frame check. A link that must detect
residual errors needs a check of its own on the decoded bits, such as a CRC.

8. Throughput
=============

8.1 Iteration length
--------------------

From section 5.1 an iteration takes 86 + 12 N_R + H cycles, where H is the
number of cycles held by the LLR window.

8.2 Default table at rate 0.35
------------------------------

Rate 0.35 is n_lt = 4,937. With the default mean of 2.203 checks a row, a block
row yields 96 x 2.203 = 211.5 checks on average, so N_R = ceil(4,937 / 211.5)
= 24. Twenty-four block rows give 5,076 checks on average, 139 above n_lt, and
23 block rows give 4,865, 72 below it. The group consumption averages
8 x 2.203 = 17.6 LLRs against 21 delivered, so H = 0. An iteration takes
86 + 12 x 24 = 374 cycles. The reference model's schedule gives N_R = 24, no
held cycles and 374 cycles for every one of 200 random seeds. At rate 0.8
(n_lt = 2,160) it gives N_R = 11 and 218 cycles.

8.3 Table means for a 400-cycle iteration
-----------------------------------------

An iteration stays within 400 cycles without holds when 86 + 12 N_R <= 400,
that is N_R <= 26. Twenty-six block rows hold 2,496 source rows, which reach
4,937 checks at a mean of 4,937 / 2,496 = 1.98. A table mean of 2.0 leaves
2,496 x 2.0 - 4,937 = 55 checks of margin. A table of two-way splits alone
always reaches n_lt in 26 block rows. A table that mixes split sizes spreads
the check count of 2,496 draws (by about 50 checks for one-way and three-way
splits), and the exact schedule shows that it needs a mean of about 2.1 to stay
within 26 block rows for every seed.

Above a mean of 2.625 the window holds issue, and the LT phase is then set by
the LLR supply. N_R keeps falling, so the iteration stays short well beyond that
point. The exact schedule gives the lengths below at n_lt = 4,937 over eight
seeds.

==============================  =====  ======  ===============
Table                           Mean   N_R     Cycles
==============================  =====  ======  ===============
all two-way                     2.0    26      398
default                         2.203  24      374
all three-way                   3.0    18      330
all four-way                    4.0    13      386
three-way and five-way, 1:1     4.0    13      366 to 384
four-way and five-way, 1:1      4.5    12, 13  388 to 406
all five-way                    5.0    11      416
==============================  =====  ======  ===============

The 400-cycle iteration therefore holds for table means from 2.1 (2.0 for a
table of two-way splits alone) to 4.0.

8.4 Frame cycles
----------------

Frames are not overlapped. A frame at rate 0.35 with the default table, 20
iterations and early stop off spends its cycles as listed below, with the source
and the sink never stalling.

=====================================================  ============
Phase                                                  Cycles
=====================================================  ============
Header beat and the gap before the first LLR beat      3
LLR beats, ceil(4,937 / 21)                            236
Load done to the first issue                           2
Decoding, 20 x 374                                     7,480
Output, 18 block columns in 9 pairs of 24 reads,       about 230
27 data beats and the status beat
Status beat to the next header beat                    4
Total                                                  about 7,955
=====================================================  ============

The frame carries 1,728 information bits, so the throughput at 1.0 GHz is
1,728 / 7,955 ns = 217 Mb/s. With 400-cycle iterations the frame takes about
8,470 cycles and 204 Mb/s. The 200 Mb/s target holds while an iteration takes
at most (1,728 / 0.2 - 470) / 20 = 408 cycles. The testbench's workload run
measures the figure (``FIGURE throughput_mbps``). In run B1 it decoded three
such frames back to back, one every 7,957 cycles, of which 7,953 run from a
header beat to its status beat. The 5,184 bits over the 23,867 cycles from the
first header beat to the last status beat give 217.2 Mb/s.

9. Frame sequence
=================

The core runs one frame at a time through the phases IDLE, LOAD, DECODE, DRAIN
and OUTPUT. In IDLE it waits for a header. In LOAD it writes the LLR beats to
the LLR memory and clears the posterior banks. DECODE runs the iterations of
section 5.1, and DRAIN is the last 12 idle cycles after the final iteration.
OUTPUT reads the posterior signs of block columns 0 to 17 and sends 27 data
beats and the status beat. A frame that ends in an error sends only its status
beat. The port formats, the error codes and the discard rule are specified in
the Interface specification.

10. Clocks, resets and modes
============================

10.1 Clocks
-----------

The clocks are listed below.

==========  =========  ===================================================
Port        Frequency  Use
==========  =========  ===================================================
core_clk    1.0 GHz    decoder, both AXI4-Stream ports, all eight macros
cfg_clk     500 MHz    AXI4-Lite slave, configuration registers, counters
==========  =========  ===================================================

The frequencies above are the requirements' grade. From release 2.0 the same
database is also signed off at a 1.1 GHz grade, with core_clk at 1.1 GHz and
cfg_clk at 550 MHz, in the same 2:1 relation (section 15).

cfg_clk is made outside the block by dividing core_clk by two, and its rising
edges coincide with every second rising edge of core_clk. Paths between the two
clocks are timed as synchronous, with 1 ns in each direction, and no
synchronizer is placed between them. An event from core_clk to cfg_clk is a
level or a toggle held for at least two core cycles, because a one-cycle pulse
on a core edge between two cfg_clk edges would never be sampled. Configuration
passes from cfg_clk to core_clk as levels, which the core reads when it accepts
a header. The dropped-beat count crosses as a 2-bit count that changes by at
most two between cfg_clk edges. A dropped beat and a status beat each reach
their count or toggle one core_clk cycle after they transfer, so an event at
the edge of R2 of cfg_rst_n, where the synchronized reset is still low, lands
after the reset and is counted, as the Interface specification, section 6,
requires.

10.2 Resets
-----------

core_rst_n and cfg_rst_n are active low, one for each clock domain. Each passes
through its own synchronizer of two plain flops, so that assertion and release
both take effect on clock edges. Every ready or valid output of a port is gated
by the synchronized reset of its domain, so a port closes in the same cycle in
which its logic enters reset, and no transfer completes on the edge at which the
logic takes its reset values. Every flop uses a synchronous reset or none,
because no ASAP7 scan flop has an asynchronous reset.

A core_rst_n reset alone aborts the frame in progress and keeps the
configuration, which lives in the cfg_clk domain. A cfg_rst_n reset alone
returns the configuration to its defaults and clears the enable bit, and a frame
in progress finishes with its own copy. The edge-by-edge behaviour at the ports
is specified in the Interface specification, section 7.

10.3 Modes
----------

Three timing modes are used. They are listed below.

=========  =========  =======  ========================================
Mode       test_mode  scan_en  Clocks
=========  =========  =======  ========================================
func       0          0        core_clk 1.0 ns, cfg_clk 2.0 ns (1.0 GHz
                               grade) or 0.909 ns and 1.818 ns (1.1 GHz)
capture    1          0        both 10 ns (stuck-at capture)
shift      1          1        both 10 ns (scan shift at 100 MHz)
=========  =========  =======  ========================================

In test_mode the clock gates are held open (SE of every ICGx1 is test_mode) and
each reset synchronizer passes its port straight through.

11. Physical design
===================

11.1 Die outline
----------------

The outline is sized for the routed design, not for the synthesized netlist.
The rule is::

    core area = (0.97 x (A_synth + A_scan) + A_hold + A_shift + A_tap + A_macro) / 0.54

with a 1.5:1 die, wider than tall, and a core margin of 2.16 um on every side.
A_synth is the synthesized cell area and A_scan the growth from swapping
flops for scan flops. The factor was 1.15 in runs P1 to R1, an allowance for
timing repair, the clock tree and placement growth. Run R1 measured it: its
routed cells, clock and hold buffers included, took 10,261 um2 against
9,920.7 um2 synthesized and scan-swapped plus the 643.8 um2 of the hold terms
below, so repair's downsizing more than paid for the tree, and the factor is
now (10,261 - 643.8) / 9,920.7 = 0.97. A_hold is four BUFx2 (0.073 um2 each) at each of the 1,026
driven macro inputs, because the macros need 50 ps of hold at every corner.
A_shift is one BUFx2 for every three flops for hold on the shift paths. A_tap
covers the tap cells at a 25 um spacing in every row, and A_macro is
8,161 um2. The floorplan script (``flow/die_size.py``) applies the rule to the
synthesized netlist and writes the outline.

The 1,026 driven macro inputs are counted below. Tied inputs (the posterior
write mask, message bits 255 to 240, LLR bits 127 and 126) need no buffers.

=================  =====  ==========================================  =====
Macro              Count  Driven inputs each                          Total
=================  =====  ==========================================  =====
fakeregfile_64x64  5      raddr 6, ren, waddr 6, wen, wdata 64 = 78   390
fakeram7_256x256   2      addr 8, ce, we, wd 240 = 250                500
fakeram_256x128    1      addr 8, ce, we, wd 126 = 136                136
Total                                                                 1,026
=================  =====  ==========================================  =====

The macro area is 2 x (33.25 x 84) + 16.72 x 84 + 5 x (8.36 x 28) =
5,586 + 1,404 + 1,170 = 8,161 um2.

In run R4 the script applied the rule to the synthesized netlist, with the
terms listed below, which are the same as in run R2. It counts 1,073 driven
macro inputs, 47 more than the table above, because it also counts the 13
macro clock pins and the 34 tied inputs that synthesis drives through a
buffer. The difference is 14 um2 of cells.

===================================================  ==========
Term (run R4)                                        um2
===================================================  ==========
0.97 x (8,921.6 synthesized + 990.9 scan swap)       9,615.1
Hold buffers, 1,073 x 4 x 0.073                      312.9
Shift hold buffers, 13,592 / 3 x 0.073               330.3
Taps, 556 rows x (227.34 / 25 + 2) x 0.029           179.7
Macros                                               8,160.9
Sum                                                  18,598.9
Core at 54%                                          34,442.5
===================================================  ==========

With the die at 1.5:1 and the 2.16 um margin, (1.5H - 4.32)(H - 4.32) =
34,442 um2 gives a die height H of about 155.1 um, or 558.6 rows of core. Of
the two row counts of 4 mod 8 around it, which put the pins of the posterior
banks, flush with the north core edge, on M4 tracks, the script takes the
nearer, 556 rows. The die is 231.66 x 154.44 um (aspect 1.500) and the core
227.34 x 150.12 um, or 34,128 um2. Runs P1 to R1 used the factor 1.15 and
rounded up, which gave a die of 244.62 x 163.08 um.

The core utilization is counted as standard cells, taps and macros over the
core area. The measured figures are listed below.

=======================================  =====  ==========  ========  ===========
Stage                                    Run    Std cells   Area,     Utilization
                                                             um2
=======================================  =====  ==========  ========  ===========
Detailed placement, before the tree      P1     61,728      17,875    47%
Repair at global route                   C1     68,955      18,571    49%
Detailed placement, before the tree      R4     n/a         17,864    52%
Repair at global route                   R4     n/a         18,510    54%
Routed, after the hold ECO (sign-off)    R4     68,372      18,369    54.2%
Routed, with the spare cells (sign-off)  R6     69,051      18,448    54.5%
Routed, release 2.1 (sign-off)           R9     69,518      18,482    54.57%
=======================================  =====  ==========  ========  ===========

Runs P1 and C1 used the old outline of 244.62 x 163.08 um. Every stage also
holds the 8 macros and the taps. The standard cells stay well within the limit
of 96,000. In run R4 the routed cells took 10,208 um2 against the rule's
estimate of 10,258 um2. The target is 53 to 55% of the core routed, and the
project's area check (``scripts/area_check.py``) fails outside that window.
The sign-off tool's area leaves the taps out, and the project's area check
counts them.

11.2 Macro placement and pins
-----------------------------

The floorplan follows the data flow from west to east. LLRs enter on the west
edge, decoded data leaves on the east edge, and the configuration, clocks,
resets and scan ports are on the north edge. Every macro sits flush with a core
edge, with its pin edge (the left edge in R0) facing the logic. The placement is
listed below.

============  =================  ===========  ======  ============================
Instance      Macro              Edge         Orient  Pins face
============  =================  ===========  ======  ============================
LLR memory    fakeram_256x128    south, west  MY      east, toward the LLR window
                                 corner
Message 0     fakeram7_256x256   south        MY      east, toward the message hub
Message 1     fakeram7_256x256   south        R0      west, toward the message hub
Posterior 0   fakeregfile_64x64  north        MX      west, toward its lane logic
to 4
============  =================  ===========  ======  ============================

The two message memories face each other across a common channel that holds the
message read multiplexer and the write registers. The free width along the south
edge is shared 25%, 30% and 45% between the LLR window, the message hub and the
sequencer with the output unit. The posterior banks stand in a row on the north
edge at equal pitch, each centred under an M7 supply pair (section 11.3), with
its rotate, subtract and add lanes in the channel on its pin side. The
configuration unit and the input unpacker sit in the north-west corner, above
the LLR memory. A 2 um halo surrounds every macro, and a 4 um strip on each pin
side is kept at half placement density.

The pins are grouped by interface as listed below.

===========================================  =====  =====
Ports                                        Edge   Layer
===========================================  =====  =====
s_llr_* (131 pins)                           west   M4
m_dec_* (68 pins)                            east   M4
s_cfg_* (106 pins)                           north  M5
core_clk, cfg_clk, core_rst_n, cfg_rst_n     north  M5
test_mode, scan_en, scan_in, scan_out        north  M5
===========================================  =====  =====

The LLR pins are spread evenly on the west edge from 2 um above the halo of
the LLR memory to 2 um below the north core edge, 60.1 um in all. The 131 pins
therefore stand nine or ten M4 tracks (0.048 um) apart, and the abstract of
run R4 has them 0.432 or 0.480 um apart between y = 90.40 and 150.06 um
(Integration Notes, section 3.2). Signals are routed on M2 to M7.

11.3 Power grid and IR drop
---------------------------

The grid uses the M1 and M2 rails of the standard cell rows, M5 and M6 straps
across the core and over the macros, and M7 straps that form the block's supply
pins. The macros bring their supplies on horizontal M4 stripes, which the M5
straps above them pick up. The M7 VDD and VSS straps run north to south as
pairs at a pitch of 15.36 um, each strap 0.544 um wide and the two 1.0 um
apart, and the posterior banks stand two pitches (30.72 um) apart, each centred
under a pair. The M5 straps (0.12 um) and the M6 straps (0.288 um) are laid at
a 5.4 um pitch. The posterior banks have a grid of their own, with M5 straps
at 2.7 um joined to their M4 stripes and to the core's M6 straps, so three
straps of each net cross every bank (8.36 um wide). Until run R2 they shared
the core straps, and one or two of each net crossed a bank, depending on
where the pitch fell. The grid script is ``flow/pdn.tcl``.

The static drop limit is 3% of the 0.7 V supply, 21 mV on each rail, measured
from the block's M7 pins. The macro power figures are estimates, and their
densities are listed below.

==================  =====  ==========  =======================
Macro               mW     Area, um2   mW per 1,000 um2
==================  =====  ==========  =======================
fakeram7_256x256    8      2,793       2.9
fakeram_256x128     5      1,404       3.6
fakeregfile_64x64   3      234         12.8
Logic (assumed)     35     22,400      1.6
==================  =====  ==========  =======================

A posterior bank is the densest load by a factor of 3.6, and it draws
3 mW / 0.7 V = 4.3 mA. The layer resistances are the platform's (M4 0.49,
M5 0.46, M6 0.38, M7 0.40 ohm a square), with 11.8 ohm a V4 and V5 cut and
8.2 ohm a V6 cut. Assuming one V4 cut at each M4 stripe crossing, two V5 cuts
and four V6 cuts a crossing, 0.12 um M5 straps and 0.288 um M6 straps at
5.4 um, the bank's path from the M7 pair down to its pins adds up as follows.

=============================================================  =========
Path of the bank current (two M5 straps a net)                 Drop, mV
=============================================================  =========
V6, five M6 crossings under the pair (0.41 ohm)                1.8
M6, at most 2.7 um to the M5 straps, 0.86 mA a strap           3.1
V5, ten crossings (0.59 ohm)                                   2.5
M5 and V4 down to the M4 stripes, 36 cuts                      1.5
Total, VDD rail                                                8.9
=============================================================  =========

A resistive mesh of the same grid, with the logic around the bank at the
assumed density, gives the drops below for the VDD rail. The VSS rail is the
mirror image.

==========================  ==============  ==============  ==============
M7 pair position            One M5 strap    Two M5 straps   Three M5
                            over the bank   over the bank   straps
==========================  ==============  ==============  ==============
Over the bank, 20 um pitch  13.4 to 14.8    8.2 to 8.4      5.9 to 6.5
Between banks, 20 um pitch  17.9 to 18.5    10.4 to 10.7    8.7 to 9.2
Between banks, 40 um pitch  24.8 to 25.4    16.8 to 17.1    15.1 to 15.6
==========================  ==============  ==============  ==============

By this estimate, with a pair over each bank and two M5 straps of each net
across it, the bank drops about 8.5 mV (1.2%), which leaves 12.5 mV of the
21 mV. A bank crossed by one M5 strap of a net, as banks 2 and 3 were in runs
P1 to R2, drops 13.4 to 14.8 mV (2.1%), still within the limit. The message
and LLR memories drop about 4 mV at the same pitch. Pairs 40 um apart with
none over the bank would leave only 4 mV with two M5 straps and break the
limit with one. The built pitch of 15.36 um is finer than the 20 um of the
estimate, so the table is on the safe side. These figures were estimated
before layout from the stated macro powers and the assumed logic density.

The sign-off IR check on the routed design, with the workload power, replaces
these estimates, and it found much more. In run R1 it gave 2.82% (19.7 mV),
and in run R2 3.02% (21.2 mV) on VSS at bank 3, which one VSS strap crossed,
and 2.32% on VDD at bank 2, which one strap of each net crossed. That failure
brought in the banks' own grid. The drops of run R4, the signed-off run, are
listed below. The block's drop and that of the chip grid above its M7 pins
add, so the two share the 3%, and the last column gives what the block leaves
to the chip.

======  =====  =====  =================  ==========================
Rail    Drop   mV     Worst place        Left for the chip grid
======  =====  =====  =================  ==========================
VDD     1.57%  11.0   posterior bank 2   1.43% (10.0 mV)
VSS     1.45%  10.1   posterior bank 2   1.55% (10.9 mV)
======  =====  =====  =================  ==========================

The check takes the workload power of 117.9 mW at TT. It adds the stated macro
figures to what the macros' typical view gives, so each posterior bank draws
about 8.5 mW (5.5 mW from the view and the stated 3 mW), and the macros draw
72.5 mW of the total. Both drops and the shares left for the chip rest on that
estimated power, so they are estimates. The built grid puts three M5 straps of
each net and an M7 pair over every bank, for which the mesh above gives 5.9 to
6.5 mV at 3 mW a bank.

11.4 Clock trees
----------------

Each clock has one tree, and the 13 macro clock pins (all on core_clk) hang on
the register tree, not on a separate macro tree. Insertion delay is at most
350 ps and skew at most 80 ps on both clocks at every corner, because the
neighbouring blocks close unbuffered flop-to-flop ports against the same
figures. The stock tree reaches up to 480 ps at this size, so the trees are
built by plan (``flow/cts.tcl``, ``flow/grt.tcl``) as follows.

* BUFx4, BUFx8 and BUFx12f tree buffers under a BUFx16f root, with sinks
  clustered 24 at a time within 40 um. The tree builder is given the wire RC
  of M5, because the platform's clock wire estimate (51 ohm/um) is far above
  that of M5 (19 ohm/um).
* Branch points stay where the tree builder computes them, and the few
  buffers that fall on a macro are legalized at once. With obstruction
  awareness the builder moves such a branch to an edge of the macro, often
  the far one, and in run R3 that left leaf buffers up to 86 um from their
  branch. Those leaves, in the channels beside the message memories, set the
  late end of core_clk at 326.4 ps against an earliest flop at 265.1 ps (SS,
  after the tree stage).
* A BUFx16f at each clock port, so that the port's driver does not drive the
  wire to the roots.
* The macro clock pins are taken off before the tree is built. Each then gets
  a BUFx12f of its own, driven from the net above the nearest leaf buffer,
  which clocks the macro slightly ahead of the flops.
* One level of clock gates (ICGx1 behind ``rdec_clock_gate``). The seven gates
  with more than 16 sinks are given ICGx4, the same function with more drive.
* Clock nets on M4 to M6, with double spacing on the 266 trunk nets (nets that
  drive only buffers). A double width is not a legal M5 or M6 width in the
  kit, so no width rule is used.

Clock nets held to M5 and M6 with double spacing on every clock net were tried
first. On the same tree that gave 102.8 ps of core_clk skew at SS on
global-route parasitics, because the leaf nets climbed via stacks and made
detours to reach M5, and M4 to M6 without a rule gave 78.0 ps. The spacing rule
is therefore kept on the trunk nets only.

The budgets are listed below.

================================  ==============  =============
Figure                            Limit, ps       Target, ps
================================  ==============  =============
core_clk insertion delay (SS)     350             300
core_clk skew                     80              50
cfg_clk insertion delay           350             core_clk mean
                                                  arrival +- 20
cfg_clk skew                      80              40
Port registers, func mode         50 (core_clk),  20
                                  100 (cfg_clk)
================================  ==============  =============

The port register limit is that of the sign-off clocks check, which holds the
registers on port paths within 5% of the period or 30 ps of the mean arrival
(its rule on ASAP7). It applies this as 50 ps on core_clk and 100 ps on
cfg_clk in the func mode, and as 500 ps in the test modes.

The cfg_clk tree is much smaller, so BUFx4 delay buffers are inserted between
its port and its root until its mean arrival at SS matches that of core_clk.
The buffers are counted at the tree stage, on placement parasitics. Hold on
the paths between the two clocks then rests on matched trees and not on
chance.

The project's clock check (``scripts/clock_check.tcl``) measured the figures
below in run R4, after the tree stage and on the routed and extracted
database. Insertion delay is the latest arrival at a register clock pin or at
one of the eight macro clock pins that launch read data, and skew is the
spread of those arrivals. The five write clock pins of the posterior banks
were added to the check after run R4, and on its routed database at SS they
lie inside the range of the flops.

==========  ======  ======================  ======================
Clock       Corner  Tree stage, ps          Routed, ps
                    insertion / skew        insertion / skew
==========  ======  ======================  ======================
core_clk    SS      308.7 / 44.1            284.8 / 38.2
core_clk    TT      239.5 / 33.7            225.0 / 32.9
core_clk    FF      200.4 / 28.6            192.2 / 32.8
cfg_clk     SS      299.0 / 10.0            293.8 / 13.2
cfg_clk     TT      222.7 / 10.2            217.5 / 11.7
cfg_clk     FF      180.6 / 11.7            176.8 / 13.4
==========  ======  ======================  ======================

Both clocks meet the limits at every corner, and the sign-off clocks check
passes. In run R3, built with obstruction awareness, core_clk read 76.5 ps of
skew at SS after the tree stage and 62.4 ps routed.

In run R6, with the 60 spare flops among the core_clk sinks, the routed tree
reads 289.8 / 58.2 ps at SS, 224.6 / 46.7 ps at TT and 191.9 / 44.1 ps at
FF, and cfg_clk 291.8 / 11.4 ps at SS. Over the registers alone core_clk's
skew is 43.2 ps at SS. The rest comes from posterior bank 0, whose two clock
buffers (write and read clock) hang on a level-5 net, so the bank is clocked
one level early, 15.0 ps before the earliest flop. The limit is met and the
50 ps target is missed by 8.2 ps. The tree stage hangs each macro buffer on
the net above the nearest leaf buffer, and takes a net as a leaf net when an
input on it is neither a buffer nor a clock gate. The tree builder's load
inverters (``clkload*``, output open) sit on twelve level-6 nets, so such a
net passes for a leaf net, and bank 0's nearest "leaf buffer" was the level-6
branch buffer beside it. A rule that skips those inverters would hang bank 0
one level lower.

No metal-only change of release 1.2 can fix this. Moving both buffer inputs
to the level-6 net beside them (routed and extracted in a trial on R6) gives
43.2 / 32.7 / 32.7 ps of skew at SS, TT and FF, but bank 0's clock then
arrives about 15 ps later at FF, and hold at FF fails by 7.1 ps on 50 of its
write data and address pins. To bring the skew under 50 ps, the bank must
move at least 8.2 ps at SS, which costs 4.9 to 6.0 ps of hold at FF and
leaves the write port under the 8 ps hold margin of section 11.5 even in the
ideal case. Delaying those pins needs cells, and the five spare groups
within 27 um of the bank hold too few. The fix is left for a release that
may change cells, where hold repair sizes the write port against the later
clock.

In run R4 four padding buffers left the cfg_clk mean arrival 7.6 ps after that
of core_clk at SS, at the tree stage. The mean arrivals over the register
clock pins of the routed and extracted database are listed below
(Integration Notes, section 1.3).

===========================  ========  ========  ========
Clock                        SS, ps    TT, ps    FF, ps
===========================  ========  ========  ========
core_clk                     262.9     202.7     168.8
cfg_clk                      285.6     211.7     169.9
cfg_clk after core_clk       22.7      9.0       1.1
===========================  ========  ========  ========

At SS the routed trees miss the +-20 ps target by 2.7 ps, and at TT and FF
they meet it. The target is not a sign-off limit. The paths between the two
clocks are timed as built, with propagated clocks in every mode and corner,
and they pass the sign-off timing. The worst hold path of the block at SS is
one of them (the dropped-beat count from core_clk to cfg_clk, +26.0 ps).

In run R4 the 260 port registers on core_clk lie at most 17.3 ps from the
mean arrival (at SS) and the 70 on cfg_clk at most 6.8 ps (at FF) in the func
mode, within the limits and the 20 ps target.

11.5 Timing budget
------------------

At SS (0.63 V, 100 C) a core stage has the budget below. The flop figures are
those of DFFHQNx1 in RVT at SS with a light load, and scan flops add about 18 ps.

==========================================  =========
Item                                        ps
==========================================  =========
Period                                      1,000
Setup uncertainty                           -30
Clock to Q, scan flop                       -118
Setup                                       -25
Local skew between launch and capture       -30
OCV on the unshared clock path (5%)         -18
Data path, derated by 5%                    779
Data path, nominal                          742
==========================================  =========

Every stage is planned for about 700 ps of nominal logic, which keeps about
40 ps in hand. An 8:1 multiplexer or a 6-bit add and saturate fits in a stage,
and a 40-input multiplexer tree does not. The macros have only a typical timing
view and take a 10% derate. The read stage (cycle 1) is the tightest. Its macro
access of 218 ps becomes 240 ps and replaces the clock to Q, which leaves
1,000 - 30 - 240 - 25 - 30 - 18 = 657 ps, 626 ps nominal, for the wire from the
macro pins and the three levels of the rotate multiplexer. The write stage
(cycle 11 or 13) drives the macro pins straight from registers against a setup
of 55 ps. For hold at FF the macros need 55 ps plus the 10 ps hold uncertainty,
which the buffers counted in section 11.1 provide. Row descriptors reach all 40
lanes every cycle, and their register duplication is decided from placed timing
so that no register reaches more than 64 flops through buffers alone.

The port budgets count from the mean clock arrival at the port registers. The
inside budgets below are the period less the outside budget, the 30 ps setup
uncertainty and 30 ps of skew and OCV, and for inputs also the 25 ps setup.

======================  ========  ===========  ================  =================
Ports                   Clock     Outside, ps  Input inside, ps  Output inside, ps
======================  ========  ===========  ================  =================
s_llr_*                 core_clk  400          515               540
m_dec_*                 core_clk  500          415               440
s_cfg_*                 cfg_clk   1,100        815               840
every port, test modes  10 ns     4,000        5,915             5,940
======================  ========  ===========  ================  =================

The output inside budget runs from the clock edge to the pin and includes the
clock to Q. Every port register is placed near its pins. On m_dec_* the ready
input only sets one flop, which keeps the 415 ps input budget away from the
192-bit beat buffer. Every port is driven by a BUFx2 outside the block, with
loads of 4 fF on s_llr_* and 10 fF elsewhere. Threshold voltages are LVT and
RVT, and SLVT is kept to at most 32% of the cells.

The flow repairs setup with a 10 ps margin. It repairs hold with a 10 ps margin
after the clock tree and with 3 ps at global route, where the full margin left
the repair cycling on a few scan-input endpoints. After routing, a hold ECO on
the extracted database swaps LVT cells on the paths under a 10 ps hold target
at FF for their RVT twins, which leaves the routing as it is. Paths that the
swaps leave under the target get hold buffers from the repair tool, and any
that still miss a buffer straight before the endpoint pin where the pin has
40 ps of setup slack at SS. The endpoints of the func, capture and shift
modes all join the repair, each mode timed by its own SDC, whose test modes
hold every clock gate's SE pin at 0 so that the registers behind the gates
are timed (section 11.6). The block's hold margin at FF is 8 ps, the 4 to 6
ps by which a chip's flat timing can read hold inside a block worse than the
block alone, with some to spare, and the target is 2 ps above it because a
rerouted net is only estimated until the next extraction. After the ECO the
stage extracts again, times each mode in a session of its own, prints the
endpoints under 8 ps at FF for each mode and fails unless every list is
empty. The ECO also swaps the driver of any net over a slew or capacitance
limit for the next wider cell of its family, which keeps every load on the
net. The flow's slacks of run R9, the release run of 2.1, built at 909 ps,
at each stage, with propagated clocks and the derates and uncertainties
above, are listed below. Each stage uses its own parasitic estimate, and the
last three rows are extracted.

================================  =============  ============  ==============================
Stage                             Setup WNS, SS  Hold WNS, FF  Cells added or changed
================================  =============  ============  ==============================
Clock tree, after repair          +21.6 ps       +8.4 ps       5,634 hold buffers, 10
                                                               buffers, 27 resized
Global route, after repair        +14.4 ps       +4.1 ps       1 more hold buffer, 3
                                                               buffers, 2 resized
Detailed route, extracted         +30.8 ps       -2.7 ps       none
Hold ECO, routed                  +30.8 ps       +10.0 ps      669 Vt swaps, 1 hold buffer,
                                                               2 nets rerouted
Final database                    +30.8 ps       +8.3 ps       none
================================  =============  ============  ==============================

Before the ECO 536 endpoints of the test modes and fewer of the func mode
were under the 10 ps target at FF; after it none of any mode is under 8 ps.
Global route ends with no overflow on any layer and no antenna violation,
and detailed routing with no violation. Run R9 is signed off at both grades,
and its sign-off timing on the tool's own extraction gives the worst slacks
below at the 1.0 GHz grade in the func mode, against those of run R8
(release 2.0). Hold is the same in the capture and shift modes and at both
grades.

======  ====================  ====================
Corner  Setup, ps, R8 / R9    Hold, ps, R8 / R9
======  ====================  ====================
SS      +143.6 / +121.8       +28.3 / +27.1
TT      +273.9 / +260.9       +15.2 / +15.7
FF      +345.6 / +311.6       +5.2 / +8.3
======  ====================  ====================

The worst setup path of run R9 runs from u_sequencer.iter_q[1] to
u_llr_window.llrs_left_q[10] (+30.8 ps at 909 ps, section 15.2). The worst
hold at FF, +8.3 ps in every mode, is on the scan input of
u_rowgen.head_mask_q[17] from u_rowgen.dp_segmask[19], an endpoint that the
ECO's swaps could raise no further.

Run R1 left one hold miss of 0.7 ps at FF on a message-memory data input. The
hold ECO after routing was brought in for it, and from run R2 on every mode
and corner meets hold.

The block's hold margin is +8.3 ps at FF in the sign-off timing of run R9
(release 2.0: +5.2 ps). Flat timing of a chip, with the block's routed
netlist and parasitics read into it, may read hold inside the block 4 to 6
ps worse than the block timed alone, which this margin covers; no flat run
of a chip has been made.

11.6 Scan
---------

Scan uses 16 chains, and no chain mixes clocks. The scan ports are declared in
the RTL with scan_out tied to 0, and the flow builds the chains. Synthesis maps
every flop to DFFHQNx1, and after the power grid the flow
(``flow/scan_swap.py``) replaces each DFFHQN by the SDFH scan flop of the same
drive and ties its SE pin to scan_en. The four flops of the two reset synchronizers
(stage1_n and stage2_n) stay plain and are on no chain.

After global placement ``flow/scan_stitch.py`` stitches the chains by location.
The core_clk flops are cut into 15 columns from west to east, and each column
is one chain that runs down its west half and back up its east half. The
columns take chains 0 to 14 in the order of their scan_in pins along the north
edge. Chain 15 holds the cfg_clk flops. The chains of run R4, counted on its
routed netlist, are listed below.

========  ========  ==========  ======
Chains    Clock     Flops       Total
========  ========  ==========  ======
0 to 13   core_clk  877 each    12,278
14        core_clk  869         869
15        cfg_clk   441         441
Total                           13,588
========  ========  ==========  ======

scan_in[15] and scan_out[15] are timed against cfg_clk and the other scan ports
against core_clk. Scan shift runs at 100 MHz.

In the capture and shift modes test_mode holds the SE pin of every clock gate
at 1, which opens the gate. OpenSTA passes no clock edge through an
integrated clock gate whose SE is a constant 1, so the test-mode SDC hold SE
at 0 by case analysis instead. The clock then reaches the registers and macro
clock pins behind each gate through the gate's CLK to GCLK arc, the arc that
it takes in test mode, and every register is timed in both test modes, in
the flow and in the delivered SDC alike.

The ASAP7 scan flop SDFH has only an inverted output (QN), and each chain runs
from QN to the SI pin of the next flop, so the data inverts at every flop. All
16 chains are of odd length, and each delivers the shifted data at scan_out
inverted. Test patterns must be generated from the stitched netlist, which
carries this polarity. The project's scan shift simulation passes through all
16 chains on the routed netlist of run R4.

11.7 Spare cells
----------------

The block carries spare cells in its base layers, so that a small functional
fix after the chip's base masks are made can be done in metal alone. The
spares are grouped, and every group holds the same mix of twelve cells and one
tie cell, all RVT. RVT keeps a later fix from spending the hold margin of
section 11.5 and from counting against the SLVT share.

The mix follows the functions that the block's own netlist uses most and what
a small fix usually needs. The netlist of run R5 after the scan swap holds,
besides its 13,588 scan flops, 11,718 inverters, 4,527 AO21, 3,266 NAND2, 2,806 OR3,
2,406 OA211, 2,145 XNOR2, 2,143 NOR2, 2,085 OA21 and 1,871 AND2 cells. The
mix of one group is listed below.

=========  ============  =====  ===========  ==============================================
Name       Cell          Count  Kind         Typical use in a fix
=========  ============  =====  ===========  ==============================================
inv0/inv1  INVx2         2      inverter     invert a signal; an inverter pair delays one
buf        BUFx2         1      inverter     split a load, delay a hold-critical path
nand2      NAND2x1       1      two-input    gate an enable, with an inverter an AND
nor2       NOR2x1        1      two-input    gate an active-low enable
and2       AND2x2        1      two-input    gate an enable or a valid
xnor2      XNOR2x1       1      two-input    add a bit to an equality compare
ao21       AO21x1        1      complex      add a term to a set or hold condition
oa21       OA21x2        1      complex      add a term to a qualified enable
aoi22      AOI22x1       1      complex      a 2:1 select, with both inverters
oa211      OA211x2       1      complex      an enable with two qualifiers, as in the
                                             netlist's compare logic
dff        DFFHQNx1      1      flop         hold or delay one state bit
tie        TIELOx1       1      (tie)        drives every spare input of its group
=========  ============  =====  ===========  ==============================================

The block has 60 groups, so 720 spare cells and 60 tie cells, or 1.06% of the
68,218 synthesized cells. A group's cells take 1.41 um2, two rows of at most
2.92 um, and the 60 groups add 84.9 um2 of cell area, 0.25% of the core.

The groups are placed after global placement, before the electrical repair,
the detailed placement and the clock tree, by ``flow/spares.py``. It splits
the placed logic cells by recursive bisection, each cut halving the cells
along the longer side of their box, into 60 shares of 1,020 or 1,021 cells
each. Each group sits at the mean position of its share. The groups therefore
form a regular pattern by cell count, and they lie closer together where the
logic is dense, in the lane and check-unit logic under the posterior banks,
the LLR window and the row generator. Every group is placed at least 6 um
from every macro, which keeps it out of the 2 um halos and the 4 um pin
strips of section 11.2. The strips hold the hold buffers of the 1,026 driven
macro inputs and the clock buffers of the macro clock pins, and the banks' own
M5 straps at 2.7 um cover the banks and their halos. A share whose mean falls
there, or on a macro, takes the nearest free place outside that clearance.
The channels between the macros carry only the core's M5 and M6 straps at
5.4 um and the tree's own branches, as the rest of the core does, so groups
stand in them where their logic is. The detailed placement then legalizes
the groups with the logic, which brings a few cells up to 0.9 um closer to a
macro. No spare may lie in a halo, and the spare check holds that.

Every input of a spare is tied low through the group's tie cell, on the net
``spare_gNN_tie_lo``, and every output is left open. The spare flop's clock is
on the core_clk tree, which the tree builder balances with the other sinks, so
a fix that uses it adds no clock sink and leaves the tree as built. Like
every flop of the block but the reset synchronizers, it has no reset pin
(section 10), and a fix builds a synchronous reset with a spare gate in front
of its D pin. A flop of cfg_clk needs its clock pin moved to the cfg_clk
tree, which changes the sinks of both trees, so the sign-off configuration of
such a fix lists that flop as an exception of its frozen clock tree, with the
reason.

The spare flops are on no scan chain and have no scan input, because a chain
through them would have to be stitched again when a fix uses one. A fix that
uses one puts a flop into the logic that scan can neither load nor observe,
so the faults of its cone drop from the test coverage. The spares' own faults
cannot be detected in any case, since their inputs are tied and their outputs
unused. Their 2,340 signal pins are 0.93% of the block's 251,002, counted on
the final database of run R6, which gives about 4,700 stuck-at faults that no
pattern detects. An ATPG tool classes them as tied faults, which leave the
test coverage as it is and lower the fault coverage by about 1%. No ATPG has
been run on the block.

The cells are named ``spare_gNN_NAME``, with NN the group (00 to 59) and NAME
from the table above, so a script finds them by the prefix ``spare_``. Every
spare but the flop, each tie cell and each tie net is marked dont_touch, so
that no repair, resizing or buffer removal of the flow changes them. The
flops are left free, because the tree builder stops on a dont_touch sink.

The project's spare check (``scripts/spare_check.py``) holds every database
from the spare stage on to the bounds below. Distances are Manhattan, between
cell centres. A spare that a metal fix has used no longer counts, and after
such a fix the distances tell what it left and are not judged. A fix that
uses the flop of group 59 leaves the north-east corner 52.7 um from the next
free flop (run R6).

==================================================  ========
Bound                                               um
==================================================  ========
Spare from the median position of its group         8
Logic cell to the nearest free spare, each kind     36
==================================================  ========

At the spare stage of run R6, on global placement, the largest distances
were 32.8 to 34.0 um, and a group's cells lay within 2.1 um of its median.
Detailed placement brought the distances to 30.4 to 32.9 um, and the
legalization after the clock tree spread a group to 4.3 um. The final
database of run R6 gives the same figures. Each kind reaches about as far,
because every group holds every kind. The farthest logic cell is the port
buffer of scan_out[14] in the north-east corner of the core, and the
farthest at the spare stage were flops that global placement left over the
message memories. A cell whose centre lies on a macro has no legal place
there, and the detailed placement moves it out, so the check leaves such
cells out of the reach. A legal placement has none. On release 1.2's RTL
the spare stage left 175 cells over the macros, one buffer 40.3 um from the
nearest spare, which the check had failed before this rule.

12. Sizes by module
===================

Each module is one file. The synthesized figures below come from the flow's
per-module report of run R4 (``flow/module_cells.py``), with the planning
estimates beside them. Areas are the Liberty areas from synthesis, and those of
the memory wrappers are the areas of their macros. The copies column counts
instances.

===================  ======  =========================================  ========  ===========  ======  =========
Module               Copies  Function                                   Cells,    Cells,       Flops   Area, um2
                                                                        estimate  synthesized
===================  ======  =========================================  ========  ===========  ======  =========
rdec                 1       top, wiring only                           0         18           0       1.3
rdec_cfg             1       AXI4-Lite slave, registers, partition      2,500     1,981        441     258.7
                             table, counters
rdec_input           1       header check, discard rule, LLR memory     1,500     873          229     113.8
                             writes
rdec_llr_window      1       LLR prefetch, per-check LLR selection      7,000     7,108        1,654   1,082.4
rdec_rowgen          1       LFSR, partition lookup, permutation, row   3,000     8,957        1,199   1,079.1
                             descriptors
rdec_sequencer       1       frame control, schedule, addresses,        3,000     3,311        761     425.7
                             window holds, stop rule
rdec_rotate          5       circulant rotate, forward and inverse      2,500     7,460        1,200   865.5
rdec_permute         8       row permutation, forward and inverse       2,500     6,568        1,200   827.4
rdec_lane            1       subtract, add, saturation, delay lines     9,000     14,398       4,243   2,064.1
rdec_check_unit      8       segmented minimum, offset, precode         10,000    14,893       2,176   1,863.4
                             accumulation
rdec_output          1       sign gather, data and status beats         1,500     2,577        488     321.1
rdec_post_mem        5       posterior bank wrapper                     0         10           0       1,146.8
rdec_msg_mem         2       message memory wrapper                     0         2            0       5,503.8
rdec_llr_mem         1       LLR memory wrapper                         0         1            0       1,375.9
rdec_clock_gate      71      ICGx1 wrapper                              0         71           0       18.6
rdec_reset_sync      2       two-flop reset synchronizer                0         12           4       1.7
Total                                                                   42,500    68,240       13,595  16,949.4
===================  ======  =========================================  ========  ===========  ======  =========

The flattened netlist that the floorplan reads holds 68,218 standard cells
besides the 8 macros and 13,592 flops, a few less than the per-module sum, and
8,921.6 um2 of standard cells by their LEF areas (section 11.1).

The planned size is about 68,000 synthesized cells at eight rows a cycle, the
figure of the first synthesis (68,206). It replaces the first estimate of
48,000 placed cells, which did not count the pipeline registers below.
Placement in run P1 held 61,728 standard cells before the clock tree, and the
routed block of run R4 holds 68,372. Most of the difference is pipeline
flops. The loop from posterior read to write-back has a fixed latency of 11
cycles (13 for precode), and every stage is registered across all 40 lanes. The bit-to-check values formed in cycle 2 also wait in delay lines
until the new messages are added in cycle 8 (10 for precode). rdec_lane alone
holds 4,243 flops, and the block holds 13,592 in all (run R4).

Rows per cycle (ROWS) is the only sizing parameter. Its other legal value, 6,
would change the processing order and so the code (section 2.7), and it would
cut the throughput to 217 x 6 / 8 = 163 Mb/s, below the 200 Mb/s target. ROWS
therefore stays at 8, and the size is taken as built.

13. Verification status
=======================

The self-checking testbench compares every output beat with the reference
model, and every run also checks the posterior latency record of section 6.1.
Its results on the RTL (run B1, and the runs since) are listed below.

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
Testbench runs                         12 of 12 pass
Throughput, workload run               217.2 Mb/s, a frame every 7,957 cycles
Loop latency                           11 cycles (LT), 13 (precode), no other
                                       latency recorded
Coverage                               passed
Mutants                                passed, with the two survivors below
=====================================  ==========================================

Two mutants of ``rtl/rdec_check_unit.sv`` survive every run. Neither can
change an output under any input sequence, but the sign-off tool does not
complete that proof within its time limit, so both are counted as survivors.

* Line 242, the precode flag that enables the group sign register held at 1.
  The register then also loads on LT and idle cycles. It is read only in cycle
  5 of precode subs 1 and 2 (lines 256 to 270). Precode issues are never held,
  because the holds of section 6 apply to LT issues alone, so the 72 precode
  issues of an iteration come in consecutive cycles from sub 0 of group 0. A
  core reset clears the sequencer's issue flags and the precode flags of the
  check units at the same edge, and the next frame again starts at sub 0. The
  register therefore loads in the cycle before every read, with or without the
  mutant, and holds the same value when read.
* Line 48, the reset of the precode delay flags removed. After a core reset
  edge the flags keep their old values for up to six cycles. They steer only
  the group registers, the cycle 5 merge and the offset stage of the check
  unit, and whatever they steer is discarded, because the valid flags that
  enable every message and posterior write in the lanes, the rotate units and
  the sequencer are cleared at the same edge. The first issue after a reset
  comes at least 54 cycles after the reset ends (header, 48-cycle posterior
  clear, candidate pipeline), when the flags hold zeros again, and sub 0 of
  its first precode group reloads the group registers before they are read.

``make formal`` proves the two sequencer properties that this argument rests
on with SymbiYosys (engine abc pdr) and every sequencer input free: precode
subs 1 and 2 each directly follow the previous sub of their group, and no issue
leaves the sequencer in the first 54 cycles after a core reset ends (a bound of
55 fails). The proof is not part of ``make check``, so CI does not run it, and
the CI script neither installs nor requires SymbiYosys.

The clock gate of partition entry 11 clocked on the opposite edge survived run
B1. The backpressure run now writes every RW register and all 64 partition
entries and reads each back with the read accepted at the same cfg_clk edge as
the write and one edge later, which catches it.

Ten faults special to this design are planted by the sign-off tool's faults
check, each in a copy of the project, and each must turn a passing check into
a failing one. They are listed below with what catches them. The last four
cover the lines that release 1.2 changed (section 14), since the mutants
check draws its mutants at random over the whole RTL.

==========================  ==================================================  =====================
Fault (``tests/faults/``)   What it breaks                                      Caught by
==========================  ==================================================  =====================
stop_rule_zero              stop rule ignores a zero write-back                 bench, zero_llr run
discard_marker              a header marker no longer ends discarding           bench, core_reset run
abort_beat                  no aborted status beat after a core reset           bench, core_reset run
model_stop_zero             the model's stop rule ignores zero posteriors       model self-test
code_table_edit             one shift of the RTL code table edited by hand      code table check
fanout_buffers              the fan-out script stops at the first buffer        own checks' bad inputs
abort_errors                the abort beat counted in ERRORS again              bench, core_reset run
revision_value              REVISION reads 0x0000_0103                          bench, backpressure run
revision_address            REVISION decoded at 0x024                           bench, backpressure run
abort_next_error            error frames after a core reset left out of ERRORS  bench, core_reset run
                            until the next decoded frame
==========================  ==================================================  =====================

The discard_marker and abort_beat faults already fail every bench run at the
power-on reset, so they do not show that the mid-traffic resets of the
core_reset run are needed to catch them. No single-line fault was found that
breaks only a reset in mid-traffic.

The model limits a channel LLR of -32 to -31 on input, and a later magnitude
limit of 31 does the same, so the first limit is redundant. The self-test's
case for an LLR of -32 therefore cannot fail on the first limit alone.

Gate-level simulation runs in the sign-off tool's gatesim check on the
synthesized and the final netlist.

14. Releases
============

The block is maintained in releases, each a commit with its sign-off run.
They are listed below. Each release builds from its own commit in a clean
clone with ``make signoff``. Release 1.2's metal-only ECO stage (section
14.2, ``make base`` and ``make release``) runs at its commit only, since
releases 2.0 and 2.1 build new base layers from the RTL; its scripts and
change list are kept in ``eco/release_1_2/``.

=======  =======  =======  ==================================================
Release  Commit   Run      Change
=======  =======  =======  ==================================================
1.0      f845765  R5       first release
1.1      1fdbf51  R6       720 spare cells in the base layers (section 11.7)
                           and a metal-only ECO stage; function unchanged
1.2      389a3f7  R7       ERRORS without the abort beat and a REVISION
                           register, in metal on release 1.1's spares
2.0      411cda3  R8       new base layers from release 1.2's RTL, signed
                           off at 1.0 GHz and at a 1.1 GHz grade (section 15)
2.1      c323c5d  R9       new base layers: DISCARDED counts a beat dropped
                           at R2 of cfg_rst_n (section 10.1), test-mode SDC
                           time the gated registers (section 11.6), hold
                           repaired to the 8 ps margin (section 11.5)
=======  =======  =======  ==================================================

14.1 Release 1.2 function
-------------------------

After every core_rst_n reset the block sends the abort beat (error code 5),
and up to release 1.1 ERRORS counted it as it counts a failed frame, so a
core reset read as a decode failure (design review, DR-20). From release 1.2
ERRORS counts status beats with codes 1 to 4 only. The abort beat still
counts in FRAMES. Codes 1 to 4 come only in a frame's status beat and code 5
only in the abort beat, so the RTL counts a beat with a nonzero code that is
not the abort beat. A read-only register REVISION at 0x020 reads 0x0000_0102
([15:8] major 1, [7:0] minor 2). Releases 1.0 and 1.1 read 0 at that
address, which lets software tell the counting rules apart. The Interface
specification, sections 5.2, 5.3, 6 and 7.2, gives the outcome at the ports,
and the Integration notes, section 4.3, what software reads.

14.2 Release 1.2 in metal
-------------------------

Release 1.2 keeps release 1.1's base layers. ``make base`` builds release
1.1 from its own commit (1fdbf51) in ``build/base/rdec-1.1``, with that
commit's RTL, scripts and Makefile, so that later changes to this tree
cannot reach it. A digest of the instances, masters, places, orientations
and fill of that database (``scripts/base_digest.py``) must equal the one of
run R6, which ``eco/base_1_1.sha256`` holds.

The equivalence check of ``signoff/rdec_base_diff.toml`` compares release
1.1's final database with the synthesized netlist of release 1.2's RTL, and
finds three registers whose next state differs: u_output.error_toggle,
u_cfg.s_cfg_rdata[1] and u_cfg.s_cfg_rdata[8]. The change list
``eco/release_1_2.txt`` rebuilds their next states from release 1.1's nets
and eight spares, as listed below. No cell is added, removed, moved or
resized.

=============================  ======  ==========================================
Term                           Group   Spares
=============================  ======  ==========================================
abort beat kept out of the     57      inv0, nand2
ERRORS toggle
REVISION address decode        19      nor2, oa211, and2, nand2
(word 0x008)
REVISION value in read data    21      and2 (bit 1), ao21 (bit 8)
bits 1 and 8
=============================  ======  ==========================================

The ECO stage (``make release``) applies the list to release 1.1's final
database and routes only the nets that it touched, in a session read from
the DEF in which every other net is held as fixed special wiring. The new
wires are spliced into the patched DEF, from which the release database is
read. The touched nets are routed on M2 to M4. Four existing nets that gain
a spare input (_026149_, _026905_, _026906_ and _026910_) lose their old M5
and M6 wiring when they are routed again, so the change alters M1 to M6 and
V1 to V5, and the masks V0 and V6 to Pad stay as release 1.1 made them. The router checks no corner spacing
against the held wires, so each pass is checked again with every wire an
ordinary one, and the places of its markers become keep-outs for the next
pass, of at most eight. Routing the held nets that the markers name again as
well was tried on R6's base and gave 72 markers in place of 12, so it is not
used.

Run R7 signed off release 1.2 with ``--release``. The frozen check found no
cell added, removed, resized or moved, 21 nets rerouted (the 21 that the
change touches) and the masks V0 and V6 to Pad unchanged, and the timing,
power and drop are those of release 1.1 (setup +44.4 ps at SS, hold +8.0 ps
at FF, 118.05 mW, static drop 1.57%). The changed paths keep more than
470 ps of setup at SS and 29.9 ps of hold at FF (record of run R7).

15. Release 2.0 and the 1.1 GHz grade
=====================================

Release 2.0 builds new base layers from release 1.2's RTL, in the same
outline and with the same pins, so that a chip can clock the decoder 10%
faster without a new floorplan. Release 2.1 builds them again from the RTL
with the DISCARDED repair, in the same outline with the same LEF. The one
database of each is signed off at two speed grades, the requirements' grade at 1.0 GHz
(``signoff/rdec.toml``) and a 1.1 GHz grade (``signoff/rdec_1g1.toml``). The
function is release 1.2's: the register map, the counting rules and REVISION
(0x0000_0102, which names the function's revision and stays the same in a
release that changes only the layout or the speed grade; Interface
specification, section 5.3).

15.1 Grades and targets
-----------------------

The targets of the two grades are listed below. Where the 1.1 GHz grade
gives no figure of its own, it keeps that of the 1.0 GHz grade.

=====================================  ======================  ======================
Target                                 1.0 GHz grade           1.1 GHz grade
=====================================  ======================  ======================
core_clk period at SS (0.63 V, 100 C)  1,000 ps                909 ps
cfg_clk period, synchronous 2:1        2,000 ps (500 MHz)      1,818 ps (550 MHz)
Scan shift and capture                 10 ns (100 MHz)         10 ns (100 MHz)
Uncertainty, setup / hold              30 / 10 ps              30 / 10 ps
OCV, early and late                    5%, 10% on the macros   5%, 10% on the macros
Hold                                   FF, TT and SS, every    FF, TT and SS, every
                                       mode, 8 ps margin at    mode, 8 ps margin at
                                       FF in the flow          FF in the flow
Port budgets outside, both ways        400 ps s_llr_*,         the same in ps
                                       500 ps m_dec_*,
                                       1,100 ps s_cfg_*
Loop latency                           11 cycles (13 for       the same
                                       precode rows)
Throughput, rate 0.35, 20 iterations   at least 200 Mb/s       at least 220 Mb/s
Insertion / skew, both clocks          350 / 80 ps             350 / 80 ps
core_clk skew, registers and macro     aim 50 ps               at most 50 ps at SS
clock pins
SLVT share                             at most 32%             at most 32%
Static IR drop, each rail              3%                      3%, with the workload
                                                               power at 1.1 GHz
Fan-out through buffers                at most 64 flops        at most 64 flops
Outline, pins, LEF                     231.66 x 154.44 um      release 1.2's LEF,
                                                               byte for byte
                                                               (2.0's in 2.1)
Utilization                            53 to 55%               53 to 55%
Spare cells                            about 1%, 60 groups,    the same
                                       36 um reach
=====================================  ======================  ======================

The bench runs at the period of each grade's design file (``design.json``
and ``design_1g1.json``), and its throughput goal is 200 Mb/s at 1.0 GHz and
220 Mb/s at 1.1 GHz, in proportion to the clock.

15.2 Timing budget at 909 ps
----------------------------

The budget of section 11.5, recomputed at 909 ps, is listed below.

==========================================  ========  ========
Item                                        1,000 ps  909 ps
==========================================  ========  ========
Setup uncertainty                           -30       -30
Clock to Q, scan flop                       -118      -118
Setup                                       -25       -25
Local skew between launch and capture       -30       -30
OCV on the unshared clock path (5%)         -18       -18
Data path, derated by 5%                    779       688
Data path, nominal                          742       655
Read stage (240 ps derated macro access)    657       566
Read stage, nominal                         626       539
Write stage (55 ps macro setup)             749       658
==========================================  ========  ========

The plan of about 700 ps of nominal logic for a stage is then 45 ps over,
but the built stages are shorter (design review, DR-22): the 118 ps clock to
Q is that of an RVT scan flop, and the SDFHx1 in LVT gives 78 ps at SS. The
loop and its 11 cycles are kept as they are, and no stage is re-balanced,
since every loop stage keeps more than 10% of the period at 909 ps (below).

The port budgets stay the same in ps, so the inside budgets lose the 91 ps
(182 ps on cfg_clk) by which the period is shorter. They are the period less
the outside budget, the 30 ps setup uncertainty and 30 ps of skew and OCV,
and for inputs also the 25 ps setup.

======================  ========  ===========  ===============  ===============
Ports                   Clock     Outside, ps  Inside in / out  Inside in / out
                                               1.0 GHz, ps      1.1 GHz, ps
======================  ========  ===========  ===============  ===============
s_llr_*                 core_clk  400          515 / 540        424 / 449
m_dec_*                 core_clk  500          415 / 440        324 / 349
s_cfg_*                 cfg_clk   1,100        815 / 840        633 / 658
test ports, func mode   core_clk  40%          515 / 540        460 / 485
every port, test modes  10 ns     4,000        5,915 / 5,940    5,915 / 5,940
======================  ========  ===========  ===============  ===============

The sign-off clocks check holds the port registers within 5% of the period
of the mean arrival: 45.5 ps on core_clk and 90.9 ps on cfg_clk at 909 ps.

The flow builds the one base at 909 ps (``RDEC_CORE_PS = 909`` in
``flow/flow.mk``), with a synthesis delay target of 640 ps in place of
700 ps, and its timing repair may use SLVT cells. The worst setup slack at
SS of each loop stage and of each control unit near the period at global
route, in run R9, is listed below (``make endpoints``).

.. code-block:: text

   28379 endpoints; 75 within 10% of 909 ps (90.9 ps)

   Kind     Stage or unit             Near  Worst ps  Worst endpoint
   loop     0 read addresses             0     224.0  g_post_mem[0].u_post_mem.u_macro/raddr_in[3]
   loop     1 access, rotate             0     285.0  g_rotate[0].u_rotate.post_lane[0]$_DFF_P_/D
   loop     2 subtract                   0     163.5  u_lane.bank_value[136]$_SDFF_PP1_/D
   loop     3 permute                    0     230.6  g_row[2].u_permute.position_mag[13]$_DFF_P_/D
   loop     4, 5 segmented minimum       0     221.5  g_row[3].u_check_unit.others_min[1]$_SDFF_PP1_/D
   loop     6 offset                     0     282.4  g_row[3].u_check_unit.position_msg[28]$_SDFF_PP0_/D
   loop     7 inverse permute            0     516.5  g_row[7].u_permute.bank_msg[18]$_DFF_P_/D
   loop     8 add                        0     245.0  u_lane.post_update[232]$_SDFF_PP1_/D
   loop     9 inverse rotate             0     289.7  g_rotate[4].u_rotate.rotated_update[18]$_DFF_P_/D
   loop     10 transport                 0     374.1  u_lane.msg_wdata[38]$_SDFF_PN0_/D
   loop     11 write                     0     473.1  g_msg_mem[0].u_msg_mem.u_macro/wd_in[35]
   control  u_cfg                       13      14.4  u_cfg.discarded_q[29]$_SDFF_PN0_/D
   control  u_llr_window                31      17.0  u_llr_window.llrs_left_q[10]$_SDFF_PN0_/D
   control  u_input                     25      25.4  u_input.llr_left_q[1]$_DFFE_PP_/D
   control  other flops                  2      32.6  _085619_/D
   ports    m_dec_tvalid                 1      60.0  m_dec_tvalid
   control  u_sequencer                  3      82.2  u_sequencer.rom_entry_q[12]$_DFFE_PP_/D

Every loop stage keeps at least 163.5 ps (subtract), so no stage needs
SLVT, sizing or skew, and the 11-cycle loop is unchanged. The endpoints
within 10% of the period are control and port paths: the sequencer's last
iteration into the LLR window and the window's fill count (design review,
DR-23), the s_llr_* input registers (DR-24) and the DISCARDED count from
core_clk to cfg_clk (DR-25). Setup repair made them meet with 26 Vt swaps,
3 upsized cells and 13 buffers in all. Run R9 signs off with +30.8 ps of
setup at SS at 909 ps and +121.8 ps at 1,000 ps; the worst path at both
grades is u_sequencer.iter_q[1] to u_llr_window.llrs_left_q[10] (run R8:
+52.6 and +143.6 ps, s_llr_tvalid to u_input.tready_q).

15.3 Power and static drop
--------------------------

The sign-off power of the workload run at TT, and the static drop with it,
are listed below for run R9. The macros' share is the locked limits'
estimate (8, 5 and 3 mW a macro, 36.0 mW in all), which is given for the
1.0 GHz block, and sign-off at 1.1 GHz takes it as it is (design review,
DR-28).

==========  ==========  ======================  ======================
Grade       Power, mW   Drop VDD                Drop VSS
==========  ==========  ======================  ======================
1.0 GHz     118.18      1.57% (11.0 mV)         1.44% (10.1 mV)
1.1 GHz     126.20      1.67% (11.7 mV)         1.54% (10.8 mV)
==========  ==========  ======================  ======================

With the macros' estimates scaled by 1.1 (39.6 mW) the 1.1 GHz block would
draw about 129.8 mW, and the drop, in proportion, would be about 12.0 mV
(1.72%) on VDD and 11.1 mV (1.58%) on VSS, within the 3% limit. This is an
estimate, not a run. The worst drop on both rails is at posterior bank 2. The Integration notes, section 5.3, give the
share of the drop left to the chip grid at each grade.

15.4 Metal fixes on releases 2.0 and 2.1
----------------------------------------

A metal-only fix on the base layers of release 2.0 or 2.1 must keep the
1.1 GHz slack of every path that it touches, not only the 1.0 GHz slack
(design review, DR-30). The spare cells are RVT, and release 1.2's change cost its path
77 ps of setup, so a fix in the control cones that the 909 ps repair brought
near the period (u_cfg, u_llr_window, u_sequencer, u_input) may pass the
1.0 GHz grade and fail the 1.1 GHz grade. Each fix is signed off with both
configurations. The spares stay RVT, because an LVT or SLVT mix would spend
the hold margin and the SLVT share. Neither release has a metal-only change.

15.5 Threshold voltages, hold and leakage
-----------------------------------------

Timing repair may use SLVT cells on setup-critical paths only. Hold
buffers are RVT, and the hold ECO after routing swaps LVT cells on hold
paths under the 10 ps target at FF for RVT, as in section 11.5. Run R9 holds
44 SLVT cells of 69,518 (0.06%, against the 32% limit of the terminal's
standby budget): 25 logic cells, most of them on the cones of DR-23 and
DR-25, and 19 of the clock tree builder's dummy load inverters. Its
leakage is 1.104 mW at TT and 1.738 mW at SS (100 C), against 1.104 and
1.744 mW for release 2.0, and the macros' typical view gives 1.031 mW of
each. The SLVT cells add 0.0007 mW at TT and 0.004 mW at SS, and the
7,483 RVT cells 0.0008 and 0.011 mW (``make leakage``).

Hold in sign-off is +8.3 ps at FF, +15.7 ps at TT and +27.1 ps at SS in
every mode, the same at both grades (release 2.0: +5.2, +15.2 and +28.3 ps).
The hold ECO of section 11.5 took the routed database from -2.7 ps at FF
with 669 swaps and one hold buffer, and the block keeps the 8 ps margin.

15.6 Clock trees
----------------

The tree stage hangs each macro's clock buffer on the net above the nearest
leaf buffer, and takes a net as a leaf net when an input on it is neither a
buffer nor a clock gate. Up to release 1.2 the tree builder's dummy load
inverters (``clkload*``, output open) made a level-6 net pass for a leaf
net, and posterior bank 0 was clocked one level early (section 11.4). From
release 2.0 the tree stage leaves out an inverter whose output drives
nothing, so bank 0 hangs on the level-6 net beside it like the other banks.
Hold at FF on its pins is repaired after the tree and passes in sign-off.

The own clock check on run R9's routed and extracted database gives the
figures below, over the register clock pins and the 13 macro clock pins.

==========  ======  ==================  ==================
Clock       Corner  After the tree      Routed
                    insertion / skew    insertion / skew
==========  ======  ==================  ==================
core_clk    SS      310.4 / 40.6        281.7 / 33.4
core_clk    TT      240.4 / 33.2        218.4 / 28.2
core_clk    FF      200.8 / 29.2        182.8 / 25.5
cfg_clk     SS      303.9 / 14.3        294.7 / 15.0
cfg_clk     TT      223.1 / 10.2        217.4 / 11.2
cfg_clk     FF      177.6 / 8.2         176.8 / 13.1
==========  ======  ==================  ==================

core_clk's skew over registers and macro clock pins is 33.4 ps at SS,
within the 50 ps aim (39.1 ps in release 2.0), and both clocks stay under
the 350 ps and 80 ps limits at every corner. No useful skew is used (design
review, DR-27). In the func mode the port registers lie within 10.7 ps of
the mean arrival on core_clk and 6.5 ps on cfg_clk at every corner, within the sign-off clocks
check's 45.5 ps and 90.9 ps at 1.1 GHz.

15.7 Power by load
------------------

``make power`` gives the power of the final database at TT for three loads
at both grades, by group, by unit and by clock gate. Each load's report is
written to ``build/power/LOAD_PERIOD/report.txt`` and a summary to
``build/power/summary.txt``. The loads and their activity windows are
listed below. A window starts and ends at the falling core_clk edge at which
the testbench sees the named transfer.

=======  ==============  ===============================================  ======
Load     Case            Window                                           Cycles
=======  ==============  ===============================================  ======
full     workload.txt    first header beat to the last status beat        23,867
typical  rate_mix.txt    first header beat to the eighth (last) status    14,320
                         beat, early stop on
idle     idle.txt        2,000 cycles from 100 cycles after the status    2,000
                         beat that follows the power-on reset
=======  ==============  ===============================================  ======

The idle case holds the core in IDLE with both clocks running and no header
or AXI4-Lite traffic for 2,600 cycles, then sends one short frame, because
the testbench fails a run that has no posterior write-back. It is not one of
the twelve sign-off bench runs.

The activity is a gate-level SAIF of the final netlist. Verilator runs the
locked testbench with the case file at the grade's period, each cell taking
its function from the kit's TT Liberty with no delay, so glitches are not
counted. The fakeram macros take the kit's models with the write corrected
(the kit's model ORs each write into the old word), and the posterior banks
take the project's model. A second top-level module (``power_dump.sv``)
marks the window at the ports. Verilator's SAIF counts from time 0 to the
end of a run, so the window's activity is the SAIF of a run stopped at the
window's end less that of a run stopped at its start, and a third run to the
end of the case must print BENCH PASS. The SAIF annotates every pin of the
netlist in run R8. Pins that it does not annotate would take OpenSTA's
activity propagated through the cell functions, and the report fails below
99% annotated. At 909 ps the testbench's 1 ps time step makes the simulated
period 910 ps, which lowers the dynamic figures by about 0.1%.

Power is computed by OpenSTA with the TT NLDM Liberty of the LVT, RVT and
SLVT cells and the macros' typical view, the func constraints at the grade's
period and parasitics extracted from the final database in a session of its
own with the kit's extraction model. The macros' stated estimates are added
to what their typical view gives, as the sign-off power check adds them.

The clock network group holds the tree buffers, the dummy load inverters and
the clock gates, traced from the clock ports, with the clock wires and pin
loads that they drive. The registers group includes the internal power of
their clock pins. Synthesis names only registers, clock gates and macros
by hierarchy, so every other logic cell is given the unit that most of its
nearest named loads belong to, found level by level backward from the
registers, clock gates, macro pins (memory wrappers) and output ports. Tree
cells, the flow's repair buffers and the spare cells have rows of their own.

The results of run R8 are listed below, in mW. Macro view is the dynamic power of the
macros' typical view, leakage counts the cells and the macros, and the last
column is the standard cells' total with their leakage.

===========  ======  ======  =========  =============  ==========  ======  =======  =====
Load         Total   Clock   Registers  Combinational  Macro view  Stated  Leakage  Cells
===========  ======  ======  =========  =============  ==========  ======  =======  =====
full 1.0     117.88  8.44    23.36      13.97          35.00       36.00   1.11     45.85
full 1.1     125.93  9.28    25.69      15.35          38.50       36.00   1.11     50.40
typical 1.0  111.39  8.28    20.67      10.33          35.00       36.00   1.11     39.36
typical 1.1  118.80  9.11    22.73      11.35          38.50       36.00   1.11     43.27
idle 1.0     95.00   7.84    15.07      0.00           34.97       36.00   1.13     23.00
idle 1.1     100.80  8.62    16.57      0.00           38.47       36.00   1.13     25.30
===========  ======  ======  =========  =============  ==========  ======  =======  =====

The full load agrees with the sign-off power of section 15.3 within 0.2% at
both grades. Of the 13,652 register clock pins, 1,763 (12.9%) are behind a
clock gate. In idle no data net toggles, yet the ungated registers and the
clock tree draw 22.9 mW of the 23.0 mW in the standard cells, and the
macros' typical view draws 35.0 mW through their clock pins. The lanes,
check units, permute and rotate registers take 11.3 mW of it, which is the
saving that gating the datapath by phase can reach (run P3).
The enabled share of each clock gate at the full load is 14.8% for the four
LLR window slots, 72.4% and 73.5% for the row generator's issued and
pipeline gates, and close to 0 for its configuration gate and the 64
partition table gates.

16. Datapath clock gating
=========================

16.1 Reason
-----------

Release 2.0 draws 118.1 mW at TT and 1.0 GHz on the workload, 36.0 mW of it
the macros' stated estimates (section 15.3). Its only clock gates are those
of the partition table, the LLR window's word slots and the row generator,
so the registers of the lanes, check units, permute and rotate networks take
every core_clk edge, also while the core waits in IDLE for a header, during
LOAD and OUTPUT, and in the drain after the last write-back of a frame
(design review, DR-32). These 8,770 registers are 64% of the block's 13,623
flops. The datapath clocks are therefore gated by the rows in flight, and
three registers that hold through a feedback multiplexer take gated clocks
instead (section 16.5). The function, the ports, the register map, the
counting rules and REVISION (0x0000_0102) are those of release 2.0, and the
loop stays at 11 cycles (13 for precode rows).

Run P3 (section 15.7) measured where release 2.0's logic power goes. In
IDLE no data net toggles, yet the standard cells draw 23.0 mW, 22.9 mW of it
in ungated registers and the clock tree, and the lanes, check units, permute
and rotate registers take 11.3 mW of that. The macros' typical views draw
another 34.97 mW through their clock pins, 2.69 mW for each pin at 1.0 GHz
whether the macro is accessed or not, and this is 35.0 of the 81.9 mW of
logic power at the full load too. The macro clocks are therefore gated by
their enables as well (section 16.8).

16.2 Gates
----------

Every gate is an ``rdec_clock_gate`` (ICGx1, open while test_mode is 1)
behind a wrapper ``rdec_flight_gate`` that holds the gate's own enable flop.
The 27 gates of the datapath and the registers that each clocks are listed
below. Every unit instance has its own gate, and the lanes have one gate for
the slice beside each posterior bank and one for their flags.

==================================  =====  ====================================================  =====
Gate                                Count  Registers                                             Flops
==================================  =====  ====================================================  =====
g_rotate[b].u_rotate.u_gate         5      forward rotate, rotation and issue delay lines,       240
                                           inverse rotate, posterior write register
g_row[i].u_permute.u_gate           8      permutation delay line, forward and inverse network   150
g_row[i].u_check_unit.u_gate        8      issue delay lines, segment decode, segmented          272
                                           minimum, precode accumulation, offset stage
u_lane.g_bank[b].u_gate             5      bank b's slice of the 40 lanes: old messages,         840
                                           subtract, bit value and sign delay lines, add,
                                           new messages, message write register
u_lane.u_control_gate               1      issue flags, precode parity, write-back flags         43
==================================  =====  ====================================================  =====

In all, 8,770 flops sit behind these gates (4,243 lane, 2,176 check unit,
1,200 permute and 1,200 rotate flops), and each gate's enable flop is one
more flop on the free-running clock (27 in all).

16.3 Enable timing
------------------

The sequencer sets one flag, ``dp_flight``, from its issue decision and its
write-back delay line (section 5.2). Every gate takes the flag through its
own enable flop, placed beside the gate, whose output drives the gate's
enable pin with no logic in between. The flag is set in cycle 0 of an issue
and held to cycle 10 of an LT issue and cycle 12 of a precode issue, so each
gate is open from cycle 1 to the write cycle of every row. The cycles of one
issue are listed below, with cycle 0 the cycle in which its read addresses
are at the macro pins.

=====================  =========================================  ===========================================
Cycle                  Sequencer                                  Gates
=====================  =========================================  ===========================================
-1                     issue decided                              closed if no row is in flight
0                      read addresses at the pins, dp_flight set  enable flops loaded
1                      read data and dp_valid at the datapath     open; the first datapath edge ends cycle 1
2 to 10 (12)           write-back delay line                      open
10 (12)                dp_flight last set                         open
11 (13)                write registers at the macro pins          open; the edge at the end of the cycle is
                                                                  the write edge, at which the flags and the
                                                                  posterior write register return to 0
12 (14)                                                           closed unless a later row is in flight
=====================  =========================================  ===========================================

A row therefore has one cycle of lead and none of tail beyond the edge that
returns the flags to 0. The enable flops are loaded one cycle before the
first gated edge, so a row issued as early as the schedule allows is
clocked. In every iteration the gates stay open from cycle 1 of the first
precode issue to the write edge of the last LT issue, close for two cycles
in the drain, and open again for the next iteration. Holds of the LLR window
and the two idle cycles after the precode rows leave rows in flight, so they
do not close the gates. In the bench's workload run (three frames at rate
0.35, 20 iterations) the gates are open in 22,338 of 24,103 cycles, the core
decodes in 22,449, and every gate is closed in IDLE, LOAD and OUTPUT.

16.4 Registers across a closed gate, reset and test
---------------------------------------------------

Each gate closes only after the write edge of the last row in flight. At
that edge the flags behind it are loaded with 0 and the posterior write
register of each rotate unit with 0, so a closed gate always holds the
flags at their reset values. The registers whose value is read after a
closed interval are listed below.

===============================  ================================================================
Register                         Why it is safe
===============================  ================================================================
Posterior write register         The frame's posterior clear in LOAD writes the datapath's write
(rotate unit)                    data, which must be 0. It is loaded with 0 at the write edge of
                                 the last row and at every reset, and holds 0 while the gate is
                                 closed, so the clear needs no edge.
Message write register (lanes)   A message macro writes only when the sequencer's write enable
                                 is set, in a row's write cycle, which always follows an open
                                 edge that loaded it.
Permutation delay line           Idle cycles load the identity, so the line holds it when the
                                 gate closes. The first row after a closed interval is sub 0 of
                                 precode group 0, which also takes the identity.
Precode accumulators (check      Sub 0 of every precode group reloads them before they are read,
units, lane parity)              and the first row after a closed interval is such a sub 0.
Data and delay lines             Read only under the flags of their own row, which are 0 while
                                 the gate is closed.
===============================  ================================================================

Every enable flop loads 1 while the synchronized core reset is asserted, so
the gates are open from the second cycle of a core reset to the first cycle
after it, and the flags behind them take their reset values. A core reset
of one cycle that meets a closed gate finds the flags already at those
values, and the rotate units' write registers at 0. After the reset the
gates follow ``dp_flight``, which the reset clears, and the first issue
comes at least 54 cycles later (section 13). A cfg reset alone reaches no
register behind these gates. The frame in progress keeps its configuration
copy, and the gates keep following the rows in flight. The bench's
core_reset, cfg_reset and reset_edge runs apply each reset alone in IDLE,
LOAD, DECODE and OUTPUT, and check an access in the first cycle after each.
In test_mode every gate is open, so scan shifts and captures every flop as
before.

16.5 Held registers on gated clocks
-----------------------------------

A register that holds through a feedback multiplexer clocks every edge and
also carries the multiplexer. Three such registers load rarely enough that a
gate is clearly cheaper, and each now runs on a gated clock whose enable
pin is driven straight from an existing register. They are listed below.

===========================  =====  =============================  ================================
Register                     Flops  Enable                         Loads
===========================  =====  =============================  ================================
u_output gather register     192    data_valid_q (output unit)     216 cycles of a frame
u_output request (status     65     out_start (sequencer)          once a frame
word and data flag)
u_sequencer header copy      28     hdr_accept (input unit)        once a frame
(n_lt, tag, early stop,
iteration limit)
===========================  =====  =============================  ================================

Together with the removed multiplexers, synthesis gives 67,692 cells
against release 2.0's 68,247, although it adds 30 gates and 28 flops.

The following were considered and not done. The check units' group minimum
and sign (6 flops a unit) and the lanes' precode parity (8 flops) load in
the precode cycles, about a fifth of an iteration, and a gate of their own
would save less than the clock pins of its 6 or 8 flops while adding eight
gated subtrees for the tree to balance. The output beat buffer (192 flops)
loads its low 64 bits alone for a status beat, so it needs two gates or
keeps part of its multiplexer, and its load condition is not a register.
The sequencer's table pipeline (about 100 flops) loads on about 95% of the
decoding cycles, and its status word (64 flops) on every cycle outside
OUTPUT. The LLR window's selection stages (about 1,140 flops), the row
generator's datapath bundle (192 flops) and the input beat register (126
flops) load every cycle without a multiplexer, so a gate there would be
another gate by phase, not a held register. The LLR window's stages are the
largest group still clocked in IDLE. In IDLE 2,566 of the 13,623 flops
take every core_clk edge, against 11,593 in release 2.0.

16.6 Physical design
--------------------

All 30 new gates drive more than 16 flops, so the tree stage gives each an
ICGx4 (section 11.4). Global placement does not put a gate among its flops.
On the spare stage's database of this change the 30 gates stand 6.6 to
65.0 um from the centre of their flops, pulled toward the sequencer by
their enable nets, and the flops of one lane bank slice spread over up to
136 x 89 um, overlapping the other slices instead of standing beside their
own bank. The flow must therefore place every gate at the centre of the
flops it clocks, with its enable flop beside it, before the tree is built, and the tree builder must
balance each gated subtree with the rest of the core_clk tree: a flop behind
a gate is reached through the gate's delay as well as its own subtree, and
core_clk's skew over registers and macro clock pins is held to 50 ps at the
1.1 GHz grade. The lane bank gates, with 840 flops each, need a subtree of
about 35 clusters of 24 sinks, which reaches from their bank's pins to the
lane logic below it.

The repair stage moves each datapath gate, with its enable flop, to the
centre of the flops it clocks. The tree builder still puts every gate's
clock pin on one early tree and balances it against the free flops with
shared delay buffers, which left 87.9 ps of core_clk skew at SS on a routed
trial (run P4). After the tree is built, the tree stage therefore swaps
every leaf driver within 12 ps of the latest arrival at SS for a BUFx16f
and puts BUFx2 pads ahead of the driver of every leaf more than 40 ps early,
which gave 40.0 ps of skew and 348.4 ps of insertion at SS on the tree
stage of the same placement. On the placement of the whole build of run P5
its three passes padded 727 of the 731 leaves with 2,962 buffers, while the
latest arrival rose from 366.4 to 439.9 ps; routed, core_clk's insertion is
418.0 ps and its skew over registers and macro clock pins 98.8 ps at SS,
against 350 and 80 ps, and one leaf net of a check unit's gated clock spans
its 24 flops over 100 um (92.2 ps of clock slew at TT, against 60 ps). The
tree of the clock-gated RTL is not closed (``signoff/pending``).

The enable path of a datapath gate runs from the sequencer's flag through
one wire to the 27 enable flops (the reset synchronizer's output also
reaches them), and from each enable flop to its own gate. On the spare
stage's database of this change, at 909 ps and SS with placement parasitics
and ideal clocks, the paths from the sequencer's flag to the enable flops
keep at least 536.4 ps of setup slack, the enable flops' inputs at least
208.7 ps over all their paths (the worst from the core reset synchronizer
through the reset tree), and the 30 gates' enable pins at least 641.8 ps. With the tree built, a
gate's clock pin sits above the leaves and the enable flop's clock at a
leaf, so the enable pin loses about one subtree's delay of that slack.

16.7 Verification
-----------------

The bench passes all twelve runs unchanged at 1,000 ps and at 909 ps, with
the loop latency of 11 cycles (13 for precode rows) and the throughput of
217.2 Mb/s at 1.0 GHz and 238.7 Mb/s at 1.1 GHz. Coverage passes, and the
mutants check passes with 27 of 30 and 18 of 20 mutants caught (two more
proved equivalent). Besides the two survivors of section 13, three
survive. The reset term of the enable flop (``flight | ~rst_n``) stuck at 0
changes nothing from a start of zeros, since every flag behind a gate is
then already 0; it is needed from an arbitrary power-up state, which the
gate-level simulation from random starts exercises and the RTL bench does
not. With the rotate units' LT flags reset to 1 in place of 0, the write
register still holds 0 through the clear, and the flags are shifted out by
the first row of the next frame, whose write edge comes 13 cycles later.
The third, a bit of the lanes' saturation compare stuck at 0, lies on a
line that this change only moved, and it has not been analysed. ``make
formal`` still proves both sequencer properties of section 13, with the
sequencer's header gate read as a wire (``tests/formal/rdec_clock_gate_open.sv``),
which only widens the behaviours proved. The faults
below were checked with the bench built from a copy of the project with
each patch applied, every run at 1,000 ps, and by the sign-off faults check
at both grades in run P5. Faults planted on the new
enables are listed below, each with the run that catches it. A gate that
opens late misses the first edge of an iteration's first row, and a gate
that follows the rows entering the datapath, not the rows in flight, closes
in the cycles between issues while earlier rows are still in the unit.

=======================  ==============================================  ======================
Fault                    What it breaks                                  Caught by
=======================  ==============================================  ======================
gate_late_rotate         rotate unit gates open a cycle late             bench, window_three run
gate_late_check_unit     check unit gates open a cycle late              bench, window_five run
gate_late_lane_bank      lane bank gates open a cycle late               bench, rate_mix run
gate_late_lane_control   lane flag gate opens a cycle late               bench, window_three run
flight_late              dp_flight set a cycle late, every gate late     bench, window_three run
gate_gap_rotate          rotate unit gates close with rows in flight     bench, event_parity run
gate_gap_permute         permute unit gates close with rows in flight    bench, event_parity run
gate_gap_check_unit      check unit gates close with rows in flight      bench, event_parity run
gate_gap_lane_bank       lane bank gates close with rows in flight       bench, event_parity run
gate_gap_lane_control    lane flag gate closes with rows in flight       bench, event_parity run
flight_short             dp_flight ends a cycle early, every gate        bench, event_parity run
                         closes before the last write edge
request_gate_late        output request clocked a cycle late             bench, event_parity run
gather_gate_late         sign gather shifts a cycle late                 bench, event_parity run
=======================  ==============================================  ======================

Two planted faults pass every bench run, and they have no fault entry.
The permute units' gates opened a cycle late (``gate_late_permute``) change
no register, because the edge that they miss would load the identity that
the permutation delay line already holds (section 16.4), so no output can
differ. The header copy clocked a cycle late (``header_gate_late``) differs
only when the configuration changes in the cycle after a header is
accepted, which no bench run does, and the copy is first read at least 50
cycles later. ``tests/faults/gates_held_open.patch`` is not a fault. It ties
the enable flops of the 27 datapath gates to 1, which keeps the function,
and serves to show on a placed netlist that the idle power target refuses a
block whose datapath gates never close.

16.8 Memory clock gates
-----------------------

Each macro clock pin that is not needed on a cycle is gated by the macro's
own enable through an ``rdec_clock_gate`` in its wrapper, open while
test_mode is 1. The gates are listed below with the share of cycles on which
their enable was high in release 2.0's full load (run P3).

=================================  =====  ==============  =========
Gate                               Count  Enable          Full load
=================================  =====  ==============  =========
g_post_mem[b].u_post_mem           5      write enable    91%
(write clock)
g_msg_mem[m].u_msg_mem             2      chip enable     88%
u_llr_mem                          1      chip enable     62%
=================================  =====  ==============  =========

The enable is the macro's own input, which already meets the macro's setup
time, so the gate's enable pin is timed at the same edge. The posterior
banks' read clocks stay free, because the register file model counts loop
latency in read clock edges. A gated macro clock holds the macro's read
data, where the kit's model drives it unknown after an edge without the
enable. The bench passes with both, release 2.0 with the unknown data and
this change with the held data. In the tree stage each of these gates takes the place of the macro's
clock buffer (section 11.4): its clock pin comes off the tree builder, is
hung on the net above the nearest leaf, and the gate becomes an ICGx4. The
three faults ``post_write_gate_late``, ``msg_gate_late`` and
``llr_gate_late`` take each kind of enable through one more flop, and the
bench's workload run fails on each. From P3's enable shares the gates save
about 2.9 mW at the full load and 21.5 mW in IDLE.
