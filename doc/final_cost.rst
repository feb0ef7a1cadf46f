What the final revision costs
=============================

The final revision adds ECN marking and probabilistic early drop to the partition: 24 configuration
registers, a 16-bit LFSR that moves 16 steps a cycle, and two bounds formed in P2 and compared in P3 beside the
dynamic-threshold limit. It is built in the base's outlines, with its pins, macro placements, grid and flow
scripts, and the DEF comparison script shows that both levels match the base there (own check
``compare-def`` on the routed layouts). The top changes only in its ID register.

The table compares the two revisions, each figure from the run named in its column. Sign-off figures are
extracted at SS (setup) and FF (hold); synthesis counts exclude buffers and ties. The partitions of
release 1.1 (s09, s11) are byte for byte the layouts of release 1.0 (s05, s07); the tops were laid out
again (s10, s12).

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
     - change
   * - partition cells after synthesis
     - 19,959 (s09)
     - 22,226 (s11)
     - +2,267 (+11.4%)
   * - partition registers after synthesis
     - 4,105
     - 4,597
     - +492 (+12.0%)
   * - partition utilization (cells with taps, and macros, over the core)
     - 48.2% (own check, s09 layout)
     - 51.5% (own check, s11 layout)
     - +3.3 points; the outline was sized for 52%
   * - partition setup slack, SS
     - +53.4 ps (s09)
     - +61.0 ps (s11)
     -
   * - partition hold slack, FF
     - +6.6 ps (s09)
     - +8.9 ps (s11)
     -
   * - top cells of its own after synthesis
     - 26,437 (s10)
     - 26,728 (s12)
     -
   * - top setup slack, SS
     - +36.6 ps (s10)
     - +47.2 ps (s12)
     -
   * - top hold slack, FF
     - +10.1 ps (s10)
     - +10.1 ps (s12)
     -

- Cells. The requirements expected about 8% more cells, mostly in the admission compare stage. The final
  synthesizes to 11.4% more. About half of the growth is the 360 flops of the ECN registers (three cells
  a bit with their enables and reset values), and the rest is the P1 select, the P2 bounds, the P3
  compares and the register read path. Area grows 6.5%, which is what sets the utilization.
- Timing. The P3 loop gains one compare in parallel with the limit compare and no stage, so the decision
  latency (6 cycles) and the occupancy lag (5 cycles) are those of the base, as the bench's latency runs
  show for both revisions. The partition's worst path stays a register-file read into the forwarding
  select.
- Power and IR drop are left out of the table. Sign-off takes each revision's activity from its own
  testbench's workload run, and the final's bench writes a marking profile for classes 0 and 1 before
  that run, with no option to leave it out. Its traffic is therefore not the base's cycle for cycle, so
  the two power figures, and the drops that follow from them, do not compare the same activity. On their
  own workloads the partitions draw 41.98 mW (base, s09) and 38.83 mW (final, s11), and the tops' worst
  drops are 1.69% (s10) and 1.56% (s12). Both revisions meet the drop limit on their own workloads. The
  extra registers of the final change state only on a register write.
- The top's setup margin differs between the revisions (+36.6 ps in the base, +47.2 ps in the final), and
  the final adds nothing to the top's paths but its ID register. Both tops' ECOs repair on sign-off's own
  parasitics, so the flow's figure after the ECO is sign-off's, and the difference is the spread of the
  top's repair. The base's worst path is a credit-balance read down the spine into the register block,
  whose repeaters repair left at BUFx2, and the final's is an occupancy-hub adder (record l01). In release 1.0 the final's margin
  was the smaller (+12.3 ps against +40.5 ps, s08 and s06).
