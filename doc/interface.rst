.. =============================================================================
.. interface.rst : ports, registers and transfer rules
.. =============================================================================

====================================
westerly_chest interface
====================================

1. Ports
========

Every functional input and output is registered at the port. The ports are given in the table below.

=========================  =========  =====  ==========  ===================================================
Port                       Direction  Width  Clock       Function
=========================  =========  =====  ==========  ===================================================
core_clk                   in         1                  Core clock, 1.0 GHz
lite_clk                   in         1                  AXI4-Lite clock, 500 MHz, divided from core_clk
core_rst_n                 in         1      async       Core reset, active low
lite_rst_n                 in         1      async       AXI4-Lite reset, active low
s_axis_pilot_tdata         in         128    core_clk    Pilot observations of one tone, four antennas
s_axis_pilot_tuser         in         11     core_clk    Symbol index, TRS flag, slot start, slot number
s_axis_pilot_tlast         in         1      core_clk    Last tone of a symbol
s_axis_pilot_tvalid        in         1      core_clk    Pilot beat valid
s_axis_pilot_tready        out        1      core_clk    Pilot beat accepted
m_axis_est_tdata           out        128    core_clk    Estimates of one tone and symbol, four antennas
m_axis_est_tuser           out        4      core_clk    Symbol index of the beat
m_axis_est_tlast           out        1      core_clk    Last beat of the slot
m_axis_est_tvalid          out        1      core_clk    Beat transferred (see section 3)
m_axis_est_tready          in         1      core_clk    Equalizer ready
s_axil_awaddr              in         12     lite_clk    Write address
s_axil_awvalid, _awready   in, out    1      lite_clk    Write address handshake
s_axil_wdata               in         32     lite_clk    Write data
s_axil_wstrb               in         4      lite_clk    Ignored, every write is a full word
s_axil_wvalid, _wready     in, out    1      lite_clk    Write data handshake
s_axil_bresp               out        2      lite_clk    OKAY (0) or SLVERR (2)
s_axil_bvalid, _bready     out, in    1      lite_clk    Write response handshake
s_axil_araddr              in         12     lite_clk    Read address
s_axil_arvalid, _arready   in, out    1      lite_clk    Read address handshake
s_axil_rdata               out        32     lite_clk    Read data
s_axil_rresp               out        2      lite_clk    OKAY (0) or SLVERR (2)
s_axil_rvalid, _rready     out, in    1      lite_clk    Read data handshake
scan_en                    in         1      both        Scan shift enable, 0 in functional mode
scan_in                    in         8      both        Scan chain inputs
scan_out                   out        8      both        Scan chain outputs
=========================  =========  =====  ==========  ===================================================

2. Pilot stream
===============

2.1 Beats
---------

A beat carries one tone for four antennas. Antenna a sits in tdata bits 32a + 31 to 32a, with I in the
lower 16 bits and Q in the upper 16 bits, both signed. The fields of tuser are given in the table below.

=========  ===============  ====================================================================
Bits       Field            Meaning
=========  ===============  ====================================================================
3:0        symbol           Symbol index l, 0 to 13
4          trs              1 for a TRS symbol, 0 for a DMRS symbol
5          slot_start       1 on the first beat of a slot
10:6       slot             Slot number, 0 to 19
=========  ===============  ====================================================================

A symbol runs from its first beat to the beat with tlast. Symbol index, TRS flag and slot number are taken
from its first beat. A TRS symbol carries 3 N_PRB beats and a DMRS symbol 6 N_PRB, with N_PRB from the
slot's snapshot. Beats beyond that count are discarded until tlast, and a tlast before it ends the symbol
short. Either sets STATUS.count_error. A symbol is absorbed with its last counted beat.

2.2 Flow control
----------------

A beat transfers in a cycle with tvalid and tready high (AXI4-Stream). tready is a register output. The
block absorbs a TRS beat every four cycles and a DMRS beat every eight. An input buffer holds up to three
accepted beats, so beats can transfer on consecutive cycles until it is full. tready is low while the core
is in reset. The first DMRS beat of a slot is held as section 2.1 of the specification describes, and
every later beat waits behind it.

3. Estimate stream
==================

Every cycle with m_axis_est_tvalid high transfers exactly one beat, whatever m_axis_est_tready is in that
cycle. tvalid is high in cycle t + 1 only if m_axis_est_tready was high in cycle t. This fits an equalizer
that accepts one beat after it drops ready. tdata uses the layout of the pilot stream, tuser carries the
symbol index, and tlast marks the last beat of the slot. Beats leave in tone-major order, beat
b = 14 k + l for tone k and symbol l, so a slot of N_PRB PRBs sends 168 N_PRB beats.

4. AXI4-Lite
============

4.1 Transfers
-------------

The slave handles one write and one read at a time. A write is performed once its address and data have
both been accepted, and its response follows the write. wstrb and address bits 1 and 0 are ignored, so
every access is a whole word. A read returns the value of the
register when the read is performed in the core domain. When a write and a read are accepted in the same
lite_clk cycle, the write is performed first. Unmapped addresses answer SLVERR on reads and writes, with
read data 0. Writes to read-only registers are ignored and answer OKAY.

An output phase runs from its start until its last beat (tlast) is transferred. A Wiener table write that
arrives while an output phase runs is held, and performed and answered once the phase ends. Every access
that follows a held Wiener write, read or write, waits until the held write is answered.

4.2 Registers
-------------

Offsets are byte addresses. The registers are given in the table below.

======  ==========  ======  ===============================================================  =============
Offset  Name        Access  Fields                                                           Reset
======  ==========  ======  ===============================================================  =============
0x000   ID          RO      Block identifier                                                 0x5743_0100
0x004   CONFIG      RW      [6:0] n_prb, 1 to 69. A write whose n_prb field is outside       69
                            1 to 69 leaves n_prb as is.
0x008   DMRS        RW      [2:0] count, 1 to 4. A write whose count is outside 1 to 4       3
                            leaves the count as is and still writes the positions.
                            [7:4] pos0, [11:8] pos1, [15:12] pos2, [19:16] pos3.             2, 7, 11, 0
                            A position above 13 never matches.
0x00C   SOLVER      RW      [5:0] min_spacing, [11:8] weak_ratio                             8, 2
0x010   THRESH0_LO  RW      [15:0] TH[0][0], [31:16] TH[0][1]                                256, 512
0x014   THRESH0_HI  RW      [15:0] TH[0][2]                                                  1024
0x018   THRESH1_LO  RW      [15:0] TH[1][0], [31:16] TH[1][1]                                256, 512
0x01C   THRESH1_HI  RW      [15:0] TH[1][2]                                                  1024
0x020   TABLE_LOCK  RW      [0] request, [1] grant (RO)                                      0
0x024   STATUS      W1C     [0] short_slot, [1] count_error, [2] dmrs_unmatched,             0
                            [3] trs_restart
0x028   DOPPLER     RO      [5:0] g1, [13:8] g2, [16] two clusters,                          32, 32, 0, 0
                            [17] burst valid, 1 once a burst completed since the last core
                            reset has been searched.
0x02C   SLOTS       RO      [15:0] slots whose last beat (tlast) has been transferred,       0
                            wrapping
0x400   WIENER      RW      128 words, index = set x 32 + pos x 4 + tap.                     none
to                          [11:0] real, [27:16] imaginary
0x5FC
======  ==========  ======  ===============================================================  =============

Unused bits read 0 and are ignored on writes.

4.3 Table lock
--------------

Software sets TABLE_LOCK.request before it rewrites a Wiener set and clears it afterwards. The grant rises
only while no output phase runs, and no output phase starts while the grant is high. The grant falls when
the request is cleared. Software polls the grant before its first table write.

5. Resets
=========

The effect of each reset alone is given in the table below.

==========================  ============================================================================
Event                       Effect
==========================  ============================================================================
core_rst_n alone            Every core unit returns to idle. Pending output is dropped and tvalid is low
                            from the second cycle of the core logic reset. The TRS burst restarts and
                            the grid result returns to zero Doppler with one cluster. Every register
                            except the Wiener table takes its reset value. The Wiener table keeps its
                            contents. After the reset every pilot beat is accepted and discarded until
                            the first beat with slot_start = 1. AXI4-Lite readies are low while the core
                            is in reset. An access accepted and not yet answered when the core reset
                            arrives is answered with SLVERR, and a Wiener write so answered may or may
                            not have been performed. A response already presented is kept.
lite_rst_n alone            The AXI4-Lite channels return to idle, and an access in flight gets no response.
                            A write already handed to the core is performed exactly once. The core keeps
                            running.
==========================  ============================================================================

No port accepts a transfer while the logic behind it is in reset. An access presented in the first cycle
after a reset ends is accepted once the readies rise.

6. Requests that meet
=====================

Where two requests meet on one resource the outcome is fixed, as the table below gives.

==============================================  ==============================================================
Meeting                                         Outcome
==============================================  ==============================================================
Configuration write during a slot               Takes effect at the next slot-start beat
Wiener write during an output phase             Held until the phase ends, then performed and answered
Access after a held Wiener write                Waits until the held write is answered
Output phase due while TABLE_LOCK is granted    The phase waits until the grant falls
TABLE_LOCK request during an output phase       The grant rises when the phase ends
Write and read accepted in one lite cycle       The write is performed first
STATUS write-one-to-clear and a new event       The event wins, the bit stays set
Solver buffer wanted while the lanes read it    The solver waits until the lanes have computed the last beat
First DMRS beat while the lanes read the banks  The beat waits until the lanes have read their last word
Burst completes while the solver is busy        The newest burst is searched next, before any pseudoinverse
Slot-start beat while DMRS symbols are owed     The previous slot ends short and is sent with what it has
==============================================  ==============================================================
