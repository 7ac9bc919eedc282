Sign-off 8: the release 1.2 base with the hold stage fixed
==========================================================

Sign-off 8 judged the layouts that commit 8fb97fd builds, in which the hold stage legalizes its
cells before each slew repair (run signoff_07). ``make gds eco`` on 8 threads built them in
2 min 10 s; the base's DEF is byte for byte that of the trial build that the fix was found on.
``signoff run signoff/cse.toml --record`` ran from 16:43 to 17:58 UTC and gave SIGNOFF PASS with
28 checks passed, so the base of release 1.2 is signed off at 980 ps. Its figures replaced sign-off
6's for ``cse`` in ``runs/signoff.csv``; the ECO revision's there are still release 1.1's. The ECO
revision had a partial
run beside it, ``--only slack,power,electrical,frozen`` with its own ``--out`` (20 min). Its
whole run is left for the next session, because one whole run at a time takes 78 minutes here.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1382 s
   PASS  slack        36 of 36 items passed, 1384 s
   PASS  clocks       16 of 16 items passed, 3714 s
   PASS  ir           2 of 2 items passed, 3649 s
   PASS  routing      6 of 6 items passed, 4218 s
   SIGNOFF PASS cse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: cell_area_um2=16062 power_mw=134.43 setup_slack_ns=0.033363 hold_slack_ns=0.004924
            port_skew_ns=0.02205 ir_drop_pct=1.132

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 242 s
   PASS  electrical   13 of 13 items passed, 1146 s
   PASS  slack        36 of 36 items passed, 1148 s
   SIGNOFF PARTIAL cse_eco (not signed off): 4 passed; not run: lock, design, bench, ...
   figures: power_mw=138.65 period_ns=0.94 setup_slack_ns=0.018073 hold_slack_ns=0.004924

``make own-checks`` and ``make own-checks-eco`` passed on these layouts: the four-state reset
check on the RTL, synthesized and routed netlists, the SLVT share (1.32% and 2.66%), the clock
tree check, scan shift through all 16 chains, the downsweep bound, the ECO's instances touched
(1.33%) and the hand-off SDC of each mode and corner, each with its case that must fail. ``make
equiv-final`` and ``make equiv-eco`` proved both routed netlists equivalent to the RTL in their
two parts.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (release run)
     - Base, 0.98 ns
     - ECO revision, 0.94 ns
   * - setup at SS, TT, FF
     - +33.5, +147.1, +203.4 ps; ECO +10.7, +128.4, +184.8 ps
     - +33.4, +204.7, +260.1 ps
     - +18.1, +184.2, +239.2 ps
   * - hold at SS, TT, FF
     - +30.7, +17.9, +8.6 ps
     - +25.0, +13.2, +4.9 ps
     - +25.0, +13.2, +4.9 ps
   * - power at TT, workload run (estimate)
     - 136.2 mW; ECO 140.6 mW
     - 134.43 mW
     - 138.65 mW
   * - hold cells
     - 9,611
     - 4,697
     - 4,697
   * - standard cell area
     - 16,579 um2
     - 16,062.3 um2
     - the base's, with 1,369 cells at SLVT
   * - SLVT share, instances touched by the ECO
     - 1.24%; ECO 3.01%, 1,934 (1.77%)
     - 1.32%
     - 2.66%, 1,369 (1.33%)
   * - clk registers at SS, skew; banks ahead of the mean
     - 258.1 to 297.0 ps, 38.9 ps; banks among the latest pins
     - 260.2 to 297.1 ps, 37.0 ps; 47.3 to 66.6 ps
     - the same tree

The static drop is 1.13% on VDD and VSS (estimate), against 1.18% and 1.17%, since the block
draws less power. The rtl check left 283 of 65,404 compare points to random cycles, as at sign-off
7.

Power by group, base, in mW, against release 1.1: banks 83.80 (83.84), clock trunk and branches
6.75 (6.18), gate copies 3.88 (3.48), leaf buffers 1.76 (1.62), gates 0.39 (0.39), bank clock
buffers 0.30 (0.30), registers 17.69 (17.71), hold cells 1.33 (3.71), other logic 18.54 (19.00).

What the bank clock change does to the cases that its review must cover, as these runs read
them (this is not that review, which has not been held):

- Hold at FF on every bank input: the least is +17.3 ps, with 239 hold cells at bank pins
  against 3,945, and without those cells the worst bank input would read -6.7 ps (``make
  hold-paths``, layout of commit 8d9030e, which has the same tree).
- Setup at SS into the banks: +336.0 ps or more at 980 ps and +296.0 ps at 940 ps, against
  +265.5 ps at 940 ps in release 1.1 (OpenROAD on the flow's parasitics, commit 8d9030e).
- Setup at SS out of the banks: the ECO revision's worst path is still a bank read, at +18.1 ps
  against +10.7 ps.
- Port skew and the trees' means: port skew 22.1 ps at SS against 23.8 ps and a bound of 49 ps, and
  the trees' means are 9.4 ps apart.
- Scan shift at 100 MHz: sign-off's shift mode passes slack, and the scan shift simulation passes
  through all 16 chains.
