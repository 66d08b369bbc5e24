Run 14: placement to sign-off with the scan ports repaired, shift timed behind the clock gates, useful skew on the link file and an ECO clean-up
==========================================================================================================================================

Run 14 reuses run 13's synthesis, floorplan, grid and global placement
(their inputs did not change) and runs again from placement. Stages to
global route ran with 8 threads, detailed route with 14. Timing is at SS on
the functional constraints unless a line says otherwise.

What changed, and why
---------------------

Each change answers a miss of run 13's sign-off run.

* **Scan ports in net repair** (electrical, 179 to 212 slew misses).
  ``repair_design`` ran with ``scan_mode`` and the scan inputs under the
  functional case analysis and passed over their nets. Every net repair
  (placement, tree, global route) now frees ``scan_mode``, ``scan_en`` and
  ``scan_in*`` while it runs (``flow/scripts/repair.tcl``).
* **Shift timing behind the clock gates** (shift hold, -79.9 ps). The kit's
  clock gate arc carries the condition ``(ENA) + (!ENA * SE)``; with
  ``scan_en`` held at 1, OpenSTA passes no edge through it and every
  register behind a gate is untimed in shift. signoff times them from
  copies of the sequential libraries without that condition. On run 13's
  routed database, in one SS session, shift hold read -8.1 ps with the
  kit's files and -79.9 ps with the copies, which is sign-off's figure to
  the 0.1 ps. ``flow/scripts/icg_liberty.sh`` makes the same copies (equal
  to signoff's by ``cmp`` for all nine libraries), and the shift hold
  repairs after the tree and on the global routes, the shift ECO and the
  hand-off comparison read them.
* **Constraints read after the wire estimate.** The port budgets' helper
  picks its reference register when the constraints are read. The tree,
  global route and ECO sessions now estimate or read the wires first.
* **Shift ECO one corner a session.** With both corners loaded the helper
  picked another reference register than sign-off (on run 13,
  ``g_select[1].last_emitter_copy_q`` in place of ``eg_data[204]``).
  ``flow/eco_shift.tcl`` times shift hold at SS and at FF, each alone
  (``flow/scripts/one_corner.tcl``), and adds delay cells to the ECO's list.
* **Useful skew on the link file's read clock** (setup -28.1 ps). The read
  clock was padded 64 ps past the chunk SRAMs' clocks on the worst path,
  while its read address had 56.6 ps to spare. The balance now brings that
  branch to 30 ps ahead of the latest branch, within 10 ps.
* **ECO rule clean-up** (routing 7 corner-spacing violations, drc 4 M3.S.6
  markers). The router keeps no corner spacing between its new wires and
  held ones. ``flow/eco_clean.tcl`` runs the router's rule check around the
  ECO's nets and routes both nets of each violation again, in rounds. On
  run 13's final database: round 1 found the six violations that sign-off
  had reported beside ECO nets and routed their 12 nets (3 minutes, no
  router violation); round 2 found 3 new ones on one of those nets and
  routed 4 nets; round 3 found none. Check and route need sessions of their
  own: a route after a check in one session routed every net (32 GB,
  9 minutes for a tenth of its first pass), and the trial was stopped.
* **Setup margin at global route.** After the first global route of this
  run, setup was -14.9 ps with 197 endpoints within 30 ps, from the link
  file, the writer, the context SRAM and the lane reset registers, and run
  13 had lost 40 ps from these estimates to extracted wires. The repair at
  global route now takes a margin of 25 ps; global route was run again.
