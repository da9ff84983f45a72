=====================================
Run I1: static drop of grid variants
=====================================

Run F1 dropped 18 mV on VDD and 24.6 mV on VSS at the FFT banks, against
12.6 mV. To find where the drop arises, we ran OpenROAD's own analysis
(``analyze_power_grid``) on the placed database of run F2, with the grid of
F1 and with eight variants built over the same placement by ``pdngen``. The
script was a scratch script outside the repository. Sign-off's ``ir`` check
was not run on any variant.

Set-up
======

- Placement of run F2 (commit ecc3985), SS Liberty, functional SDC, wires
  estimated from placement, the platform's layer resistances with M8 and M9
  set to the extraction rules' values.
- Instance power from OpenSTA's default activity, 65.4 mW in
  ``report_power``, plus 1.5 mW per FFT bank and 3 mW per sample buffer set
  on the macros. Sign-off uses the bench workload at SS (80.7 mW in F1), so
  these figures are lower than sign-off's and serve only to rank variants.
- Sources: a regular bump grid of 46 um for each net, the density of the
  specification's checkerboard, not its exact sites.

Results
=======

Worst drop in mV (average in brackets):

.. list-table::
   :header-rows: 1

   * - Variant
     - VDD
     - VSS
   * - F1 grid (M5, M6 at 5.4 um, M8 and M9 1.6 um at 16.2 um, doubled over the FFT)
     - 14.9 (1.14)
     - 14.3 (1.17)
   * - M8 and M9 2.0 um every 8.1 um
     - 14.7 (0.89)
     - 13.6 (0.85)
   * - M8 and M9 1.9 um every 6.0 um
     - 14.3 (0.79)
     - 13.3 (0.79)
   * - F1 grid and M5 straps every 1.08 um over each macro, tied to M6
     - 8.4 (1.09)
     - 9.9 (1.18)
   * - macro straps and the 6.0 um M8 and M9 mesh
     - 7.8 (0.75)
     - 9.1 (0.79)
   * - the same with M5 every 2.7 um
     - 5.8 (0.56)
     - 6.8 (0.57)
   * - the same with M5 and M6 (0.288 um) every 2.7 um
     - 3.7 (0.32)
     - 4.1 (0.33)
   * - macro straps, mesh, M6 (0.288 um) every 2.7 um
     - 6.3 (0.45)
     - not run
   * - macro straps, mesh, M5 and M6 (0.16 um) every 2.7 um
     - 4.9 (0.46)
     - not run

With the F1 grid the four worst nodes were the FFT banks' own supply
terminals (``u_fft.g_bank[3].u_bank.u_macro`` at 15.0 mV), 6 mV below the
worst standard cell. The banks' M4 pins reached the grid only where the
core's M5 straps crossed them, one or two a net over a macro 8.36 um wide.
With the macro straps the worst node moved to the FFT's power stage near
(146, 130) um, and only the lower straps moved it further. A finer M8 and M9
mesh lowered the average but hardly the worst node.

The flow takes the last variant (commit a84f562): it keeps M6 tracks for
signals by using 0.16 um M6 straps, for 1.2 mV more than the 0.288 um ones.
M8 and M9 straps stay at 1.8 um, under the 1.805 um above which the
technology LEF asks for two cuts in every via. pdngen reported no warning
for the new grid, where it gave 88 for the old one.

Not checked here: the sign-off drop (run F3), routing on the denser M5 and
M6, and VSS for the last two variants (stopped to free the cores).
