Interface
=========

Ports
-----

===================  ====  =====  =========  ======  ============================================================================
port                 dir   width  clock      edge    use
===================  ====  =====  =========  ======  ============================================================================
clk                  in    1                 south   core clock, period by level below
rst_n                in    1      clk        south   core reset, active low, synchronous
sample_valid         in    1      clk        west    beat valid
sample_data          in    128    clk        west    four sample times, each {YQ, YI, XQ, XI}, XI lowest
sample_ready         out   1      clk        west    beat accepted when valid and ready are high
estimate_data        out   20     clk        east    signed estimate in ps/nm
estimate_valid       out   1      clk        east    high for one cycle when a search ends
estimate_irq         out   1      clk        east    level interrupt, IRQ_STATUS.DONE and IRQ_ENABLE[0]; it changes on the edge that changes either
axi_phase            in    1      clk        north   high in the core cycle before each bus clock edge
s_axi_aresetn        in    1      axi_clk    north   bus reset, active low, synchronous
s_axi_awvalid        in    1      axi_clk    north
s_axi_awready        out   1      axi_clk    north
s_axi_awaddr         in    12     axi_clk    north
s_axi_wvalid         in    1      axi_clk    north
s_axi_wready         out   1      axi_clk    north
s_axi_wdata          in    32     axi_clk    north
s_axi_wstrb          in    4      axi_clk    north
s_axi_bvalid         out   1      axi_clk    north
s_axi_bready         in    1      axi_clk    north
s_axi_bresp          out   2      axi_clk    north   OKAY (0) or SLVERR (2)
s_axi_arvalid        in    1      axi_clk    north
s_axi_arready        out   1      axi_clk    north
s_axi_araddr         in    12     axi_clk    north
s_axi_rvalid         out   1      axi_clk    north
s_axi_rready         in    1      axi_clk    north
s_axi_rdata          out   32     axi_clk    north
s_axi_rresp          out   2      axi_clk    north   OKAY (0) or SLVERR (2)
test_mode            in    1      clk        south   0 in functional mode
scan_en              in    1      clk        south   0 in functional mode
scan_in              in    16     clk        south   scan chain inputs
scan_out             out   16     clk        south   scan chain outputs, low in the RTL
===================  ====  =====  =========  ======  ============================================================================

The bus has no AWPROT or ARPROT. Addresses are byte addresses, and bits 1 and 0
are ignored. ``axi_clk`` rises on every other rising edge of ``clk``, on the
edges that follow a core cycle in which ``axi_phase`` was high, as the DSP's
bus clock does. Bus inputs are sampled and bus outputs change on those edges.

======================================  ========  ===========
level                                   ``clk``   ``axi_clk``
======================================  ========  ===========
``cd_estimator``, ``cd_estimator_l2``   941 ps    1,882 ps
``cd_estimator_34g``                    885 ps    1,770 ps
======================================  ========  ===========

The port budgets at 941 ps are given in the integration notes (section Port
budgets), and the grade's in the specification (section 34 GBd speed grade).

Registers
---------

================  ======  ====  ===========  ==================================================================================
register          offset  type  reset        fields
================  ======  ====  ===========  ==================================================================================
ID                0x000   RO    0xCDE1_0004  [31:16] 0xCDE1, [15:8] metal revision, [7:0] lane count
CONTROL           0x004   W     0            [0] CAPTURE, [1] SEARCH; reads as 0
STATUS            0x008   RO    0            [0] busy (capturing or searching), [1] capturing, [2] searching, [3] record valid
IRQ_STATUS        0x00C   W1C   0            [0] DONE, set on the edge after ``estimate_valid`` rises
IRQ_ENABLE        0x010   RW    0            [0] DONE enable
GRID_START        0x020   RW    0            [19:0] signed first grid point, ps/nm
GRID_STEP         0x024   RW    500          [15:0] grid step, ps/nm
GRID_COUNT        0x028   RW    101          [9:0] grid points
TOLERANCE         0x02C   RW    100          [15:0] final bracket width, ps/nm
BLOCKS            0x030   RW    3            [1:0] blocks averaged, less one
RADIUS            0x034   RW    74441        [23:0] R
CHIRP_SCALE       0x038   RW    281963244    [31:0] turns per ps/nm, units of 2^-56
ESTIMATE          0x040   RO    0            [19:0] signed estimate, sign-extended to 32 bits
EVALUATIONS       0x044   RO    0            [15:0] hypotheses evaluated by the last search
LAST_DISPERSION   0x048   RO    0            [19:0] dispersion of the last hypothesis, sign-extended
LAST_COST_LO      0x050   RO    0            cost of the last hypothesis, bits 31 to 0
LAST_COST_HI      0x054   RO    0            bits 63 to 32
BEST_COST_LO      0x058   RO    0            cost of the estimate, bits 31 to 0
BEST_COST_HI      0x05C   RO    0            bits 63 to 32
MEM_ADDRESS       0x080   RW    0            [7:0] word, [11:8] memory (0 to 4 CAP0 to CAP4, 5 to 12 WS0 to WS7)
MEM_DATA0 to 3    0x090   RO                 bits 32 j + 31 to 32 j of the addressed word, at 0x090 + 4 j
TWIDDLE           0x800   RW                 entry e at 0x800 + 4 e (e = 0 to 511), [15:0] C, [31:16] S
================  ======  ====  ===========  ==================================================================================

ID[7:0] is the lane count. The two-lane derivative ``cd_estimator_l2`` has
the same ports and registers, and its ID reads 0xCDE1_0002. The 34 GBd speed
grade ``cd_estimator_34g`` is the four-lane block at a shorter period, and its
ID reads 0xCDE1_0004 as well, so the DSP tells the grades apart by its own
part number.

Unmapped addresses read as 0 with SLVERR and ignore writes with SLVERR. A
write with WSTRB other than 1111 gets SLVERR and has no effect, at every
address. A write to a read-only register with all four strobes gets OKAY and
is ignored, and so is a CONTROL write of 0 while idle.
Bits outside a field read as 0, so GRID_START reads back as 20 bits without
sign extension. MEM_ADDRESS memories 13 to 15 read as 0 with OKAY. The
defaults of RADIUS and CHIRP_SCALE are the model's, for 1550 nm and 64 GSa/s.

Operation
---------

Software loads the twiddle table and the search registers, then writes
CONTROL with CAPTURE and SEARCH set. ``sample_ready`` rises and the block
accepts 1,280 beats, the whole record, then lowers it and starts the search.
A write of CAPTURE alone captures a record and stops, with STATUS[3] set. A
write of SEARCH alone searches the record already held, which STATUS[3]
marks valid. At the end ESTIMATE, BEST_COST and EVALUATIONS are loaded,
``estimate_data`` takes the estimate, ``estimate_valid`` is high for one
cycle, and IRQ_STATUS.DONE is set on the next edge. Only a core reset ends a
capture or a search. ``estimate_data`` holds its value until the next
search ends or a core reset. After each hypothesis the working store holds its
compensated output for the last block, which MEM_DATA reads back: point ``n``
of polarization X is in WS0 or WS1 and of Y in WS4 or WS5 (half A), at the
place that the specification's memory section gives.

One hypothesis is evaluated alone by a grid of one point with a tolerance of at
least twice the step.

Twiddle tables
--------------

Each lane has a twiddle table of its own, TW0 to TW3 on four lanes and TW0
and TW1 on two. The bus reaches them only together, through the TWIDDLE
window. An odd entry that completes a staged pair writes the word into every
table at once, and a read returns the entry from TW0. No address selects a
single table, and the memory field of MEM_ADDRESS does not number them, so
memories 13 to 15 select nothing.

The two-lane derivative has no TW2 and TW3. An access meant for them has no
address of its own and gets exactly what the same access gets on four lanes.

=========================================================  ===============================================
access while idle, on either top                           outcome
=========================================================  ===============================================
TWIDDLE write that completes a staged pair                 OKAY, written to every table that exists
TWIDDLE read                                               OKAY, the entry from TW0
MEM_ADDRESS write with memory 13, 14 or 15                 OKAY, and MEM_ADDRESS reads back as written
MEM_DATA0 to 3 read with memory 13, 14 or 15               0 with OKAY
MEM_DATA0 to 3 write                                       OKAY, ignored, as for every read-only register
=========================================================  ===============================================

While capturing or searching, TWIDDLE and MEM_DATA accesses get SLVERR and
reads return 0, as below. No response depends on whether TW2 and TW3 exist,
so software tells the tops apart by ID[7:0].

Requests that meet
------------------

==================================================================  =========================================================================================================================================================================
case                                                                outcome
==================================================================  =========================================================================================================================================================================
read and write at one bus edge                                      the write acts first, then the read, so a read of the written address returns the new value
CONTROL, of any value, while capturing or searching                 SLVERR, no effect
write to 0x020 to 0x038 while capturing or searching                SLVERR, no effect
MEM_DATA or TWIDDLE access while capturing or searching             SLVERR, reads return 0, no effect; other reads, and writes of IRQ_STATUS, IRQ_ENABLE, MEM_ADDRESS and of read-only registers other than MEM_DATA, are taken as while idle
SEARCH without a valid record                                       SLVERR, no effect
TWIDDLE write of an even entry                                      OKAY; the entry and its word address are staged, nothing is written
TWIDDLE write of an odd entry of the staged word                    OKAY; the word is written to every twiddle table and the staging cleared
TWIDDLE write of an odd entry of another word, or unstaged          SLVERR, nothing written, staging kept
a second even entry                                                 replaces the staged one
IRQ_STATUS clear acting on the edge after ``estimate_valid`` rises  DONE stays set
``sample_valid`` during core reset or while not capturing           the beat is ignored; ``sample_ready`` is low
==================================================================  =========================================================================================================================================================================

Reset
-----

=====================  ==========================================================================
reset                  effect
=====================  ==========================================================================
``rst_n`` low          The slave holds its READY outputs low from the first bus edge at or after
                       the low sample. One bus cycle later capture, search, lanes and registers
                       return to their defaults, the record and the twiddle staging are cleared,
                       and the estimate outputs go low. Both end together on a bus edge.
``s_axi_aresetn`` low  The slave drops any transaction in progress and returns to idle. Nothing
                       in the core changes.
=====================  ==========================================================================

A transfer accepted before the slave's hold completes normally. While either
reset holds the slave, AWREADY, WREADY and ARREADY are low. ``sample_ready``
is low during core reset.

The hold reaches the READY outputs from the first bus edge at or after a low
sample of ``rst_n``, and the core's reset follows one bus edge later. With the
bus edges at core edges 0, 2, 4 and so on, a single low sample at edge 2 holds
READY low from edge 2 and resets the core from edge 4, and both end at edge 6.
A single low sample at edge 3 gives edges 4, 6 and 8.

A core reset leaves the slave alone. A write whose address alone (or data
alone) was taken before the hold keeps that half through the reset, takes the
other half on the bus edge after the one that ends the reset, and acts on the
next bus edge on the registers' defaults, with the address taken before the
reset, and is answered as they decide (an odd TWIDDLE entry gets SLVERR and
writes nothing, because the reset cleared the staging). A master that must not write after a core reset should
hold back AW and W together, or reset the bus too.

From release 1.1 the hold flop runs on ``axi_clk``, so AWREADY, WREADY and
ARREADY are launched by the bus clock alone, and ``rst_n`` is captured on both
clocks (by the request on ``clk`` and by the hold on ``axi_clk``). The sequence
at the ports is the same in every release.
