Power recovery of release 2.1: clock gates in the RTL
=====================================================

Release 2.0 draws 17.77 mW in its standard cells at the workload (sign-off's
``power_mw`` less ``macro_power_mw``, TT). Release 2.1 must take a tenth of that
out, to at most 15.99 mW, at the same period, die, pins and limits. This record
gives the lines of the breakdown that asked for each RTL change, how each change
was judged at synthesis, and the layouts that chose the final form. The
breakdown itself is in runs/power_breakdown_release_2_0.rst.

Cause
-----

Sign-off's instance table of release 2.0 (its release run at 75955da, the
``power`` check's ``instances.tsv``) puts 6.33 mW in the 23,454 registers. Of
these, 2,951 draw 1 uW or more, which is a clock pin taking every edge, and they
carry 4.6 mW; the other 20,503 sit behind gates and draw 1.6 mW. The clock
buffers draw another 6.37 mW, much of it in the leaves that feed those 2,951
pins. Nine register groups make up 2,752 of the 2,951:

.. list-table::
   :header-rows: 1

   * - Register group (both engines where in the engine)
     - Bits
     - Release 2.0 (uW)
     - Why it took every edge
   * - ``u_above.empty`` (the above-row full bits)
     - 512
     - 806.7
     - one enable per bit, so no gate of synthesis
   * - ``u_above.wmv0_n``, ``wmv1_n``, ``wref_n`` (above-row SRAM write data)
     - 640
     - 951.5
     - loaded every cycle on purpose, no enable
   * - ``u_collocated.wdata_n`` (collocated window write data)
     - 256
     - 400.2
     - loaded every cycle, no enable
   * - ``u_decode.record_n`` (the engine's record)
     - 250
     - 392.9
     - enable on the output handshake, too late for a gate
   * - ``u_fifo_upper.pair_data`` (upper record pair)
     - 256
     - 400.4
     - enable on the write arbitration, too late (the lower FIFO's was gated)
   * - ``u_fifo_*.upper_half_valid`` (second-record bits)
     - 128
     - 201.9
     - one enable per word
   * - ``u_fetch.g_channel[].u_channel_skid`` head and spare data
     - 244
     - 381.4
     - enables on the handshakes, too late
   * - ``g_engine[].u_syntax_skid`` head and spare data
     - 128
     - 207.6
     - as the channel skids
   * - ``u_registers.reg_rdata`` (ring read data)
     - 64
     - 100.5
     - enable and reset, not gated
   * - total
     - 2,478
     - 3,842.1
     -

The rest of the 2,951 are small control groups, the ring's 200 MHz registers,
``u_fetch.held_addr`` (40 bits, 62.7 uW) and the ring bridges' ``ack_rdata``
(32 bits, 50.4 uW), which were left as they are.

Changes
-------

Every gate below is the project's clock-gate wrapper with ``scan_en`` as its
test enable, so scan shift clocks every register as before. Each enable is
combinational, so no gate depends on a register that reset must hold open.

.. list-table::
   :header-rows: 1

   * - Group
     - Gates
     - Enable
   * - above-row full bits
     - 16 a engine, 16 bits each
     - reset (the engine's reset, which for engine 1 includes the switchable
       domain's), a stream-mode PIC (``above_clear``), an own line or a
       hand-over offered to an entry of the group, or a load in progress at
       an entry of the group
   * - above-row write data
     - 10 a engine (``mvr_gated_register``, 32 bits a gate)
     - an own line waiting or a hand-over offered, a superset of the cycles
       before a write
   * - collocated write data
     - 4 a engine
     - a beat offered, a superset of the beat taken
   * - record
     - 4 a engine
     - reset, the last loop stage, or an END waiting, a superset of the record
       and END loads
   * - record pair
     - 4 a half and FIFO
     - the record taken into that half, exact, so the hold multiplexer goes
   * - second-record bits
     - 4 a FIFO, 16 words each
     - a wanted write to a word of the group
   * - skid data (fetch channels and syntax inputs, ``GATE_DATA``)
     - 2 a entry and skid
     - the entry's load, exact, so the hold multiplexer goes
   * - ring read data
     - 1 a engine
     - reset or an access

The registers keep their own conditions behind a superset enable, so every
register changes in exactly the cycles it changed in before. The port
comparison against release 2.0 (``make compare_ports``, every output bit at
every edge of both clocks on all 18 cases of both benches) passed on each RTL
version below.

Synthesis
---------

Each change was added in turn to release 2.0's RTL and synthesized with
``make synth THREADS=4``. Starting utilization is the floorplan check's measure
(synthesized cells and macros over the core, at most 63%); a script with the
same sums reads the netlist. The gate count includes the 10 SRAM gates and the
switchable domain's gate.

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - Standard cell area (um2)
     - Starting utilization
     - Clock gates
     - Estimate (ps missed)
   * - release 2.0 (ports only)
     - 87,910
     - 14,034.6
     - 62.905%
     - 1,061
     - 57
   * - + skid gates
     - 86,584
     - 13,954.8
     - 62.718%
     - 1,037
     - 85
   * - + full-bit groups
     - 85,770
     - 13,888.6
     - 62.564%
     - 1,069
     - 77
   * - + above-row write data
     - 86,870
     - 14,015.7
     - 62.861%
     - 1,089
     - 66
   * - + collocated write data
     - 87,601
     - 14,042.4
     - 62.923%
     - 1,097
     - 48
   * - + record
     - 87,186
     - 14,045.8
     - 62.931%
     - 1,105
     - 69
   * - + record pairs and second-record bits
     - 87,386
     - 14,055.7
     - 62.954%
     - 1,089
     - 72
   * - + ring read data (release 2.1)
     - 87,019
     - 14,018.9
     - 62.868%
     - 1,091
     - 75

The skid gates removed 1,326 cells and 80 um2, most of them the hold
multiplexers of 372 skid bits; their 16 gates replaced 40 of synthesis's own. The
full-bit groups removed 814 cells. The steps after that move the area by up to
130 um2 either way, which is the spread of the timing-driven mapping between
two builds rather than the cost of the gates themselves: the ten write-data
gates of an engine are 3 um2. No step left an enable as a multiplexer on every
bit. Release 2.1 ends 16 um2 under release 2.0 and 0.13 points under the limit.

Two forms were built and not taken:

- A first form had one gate a group (32 gates in all) and its record pair
  behind a superset gate, under which synthesis put a second gate of its own.
  It synthesized to 85,545 cells (62.54%), but its tree came out deep (below).
- Synthesis's option that puts no gate behind a gate of the RTL removed that
  chain, and with it the 362 gates of engine 1 behind the switchable domain's
  gate: 92,212 cells, 63.90%, over the limit.

Layouts
-------

Each trial is ``make final THREADS=7`` (6 for L4, 5 for T1) in /work/main from
the synthesis of that RTL. Power is sign-off's ``power`` check alone
(``signoff run --only``) on the final layout, or the project's estimate
(``make power_estimate``), which read L3 at 13.01 mW. Latency and skew are
``make clock_report`` at SS, mean and skew per group.

.. list-table::
   :header-rows: 1

   * - Trial
     - RTL
     - ECO end: setup / hold (ps)
     - Overflow
     - Latency / skew (ps)
     - Standard cells (mW)
   * - release 2.0
     - 75955da
     - +9.0 / +11.1
     - 13
     - 303 to 332 / 74
     - 17.77
   * - L1
     - one gate a group
     - +0.9 / +8.6
     - 14
     - 337 to 365 / 83
     - 12.42
   * - L2
     - exact pair gates, one gate a write-data register
     - +7.0 / +11.1
     - 18
     - 332 to 367 / 86
     - not run
   * - L3
     - 32-bit gates (release 2.1's RTL)
     - +9.6 / +10.7
     - 6
     - 325 to 356 / 72
     - 12.85
   * - L4
     - 16-bit gates
     - -18.7 / +10.5
     - 14
     - not read
     - not run
   * - T1
     - L3 with the threshold step after the ECO (release 2.1's flow)
     - +10.0 / +10.5
     - 7
     - 324 to 357 / 77
     - 12.78 (estimate)

L1 had registers behind two gates in a row: both halves of each record pair
were behind the superset gate and a gate that synthesis added for each half.
In L1 and L2 the wide gates (up to 320 registers) each grew a tree of their own,
and the clock's deepest level went from 9 to 11. Cutting the data registers
into 32-bit gates brought the setup margin back (L3). With 16-bit gates (L4,
62.953% at synthesis) the ECO ended 18.7 ps short after three rounds, with
misses spread over the resolver's usual paths and one gate enable, so L3's form
was taken. T1 adds the flow's threshold step after the ECO
(runs/power_recovery_flow.rst). The share step was rewritten around the
recovery, and its first pass no longer returns the same cells as L3's, so T1's
placement and tree differ from L3's. Its register skew in engine 0 is 76.5 ps,
2.8 ps over release 2.0's.

Clock tree
----------

L3's latency is 22 to 24 ps over release 2.0's in every group, and its skew is
within release 2.0's. The extra time is not in the new gates: the stores' entries,
whose gating did not change, are as late as the rest. Tracing every sink's
clock path (the cells from the pin back to ``clk`` on the final database, at SS)
shows where it went:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Release 2.0: cells on the path / arrival (ps)
     - L3
   * - engine 0, entries behind the stores' gates
     - 7.0 / 319.5
     - 8.0 / 338.9
   * - engine 0, behind synthesis's gates
     - 7.0 / 301.6
     - 7.2 / 323.0
   * - engine 1, entries
     - 5.7 / 332.2
     - 6.7 / 356.0
   * - engine 1, behind synthesis's gates
     - 5.8 / 312.8
     - 7.4 / 341.4
   * - shared column, behind synthesis's gates
     - 6.1 / 279.3
     - 6.5 / 289.4

Each engine tap's tree gained about one level. Its sinks changed from about
1,000 ungated registers and 400 gates an engine to 115 registers and 433
gates, and the tree builder balances the gated branches against the rest. It
reported a largest register slew of 45.7 ps against 38.6 ps at the tree step. A
tree trial on L3's placement (the tree step alone) with the 250 gates of more
than 16 registers taken to ICGx4 moved engine 0's groups 6 to 7 ps earlier,
left engine 1's as they were and raised engine 0's register skew to 81 ps, so it
was not taken. The latency target is therefore not met, by 22 to 24 ps.

What was not checked
--------------------

- L2's and L4's power was not run, and L4's tree was not read.
- The per-step synthesis figures come from single builds. The spread between
  builds of one RTL was not measured, only seen between steps.
