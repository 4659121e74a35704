.. ===========================================================================
.. README.rst - table of layout runs
.. ===========================================================================

==========
Run table
==========

Every run that decided something is listed in the table below, failed ones
too. Slacks are at the SS corner in ps, with ideal clocks before the clock
tree and propagated after it. Area is the placed standard-cell and macro
area. Overflow counts global-route edges over the routing reserve. A commit
followed by + marks a trial on that commit with flow changes that have not
landed, and one followed by - a trial of changes that landed in that commit
less one of them. The timing stage is sign-off's timing groups alone, and
the record stage the groups that give the recorded figures, run with
``--record``. The bench stage is sign-off's bench, coverage and mutant
groups, and the gate sim stage its gate-level simulation group (with the
bench group in B2), on an unchanged layout. A record of each run is kept
beside this file.

==== ========== ======= ============ ======== ========= ====== ======== ========= ============ ========================
Run  Commit     LANES   Stage        WNS      TNS       Hold   Overflow DRC       Area (um2)   Record
==== ========== ======= ============ ======== ========= ====== ======== ========= ============ ========================
R1   a9ccbc0    8       synthesis    n/a      n/a       n/a    n/a      n/a       31,601       trial_synthesis.rst
R2   0628a5c    8       placement    -184.2   -3,477    -4.1   n/a      n/a       34,698       trial_synthesis.rst
R3   a9ccbc0    4       synthesis    n/a      n/a       n/a    n/a      n/a       26,345       trial_synthesis.rst
R4   a9ccbc0    4       global place failed   n/a       n/a    n/a      n/a       n/a          trial_synthesis.rst
R5   a9ccbc0    4       placement    -65.1    -555.6    -8.5   n/a      n/a       28,872       trial_synthesis.rst
R6   5a460b0    4       placement    2.5      0         -8.3   n/a      n/a       28,957       first_routing.rst
R6   5a460b0    4       clock tree   -70.9    -6,003    0.8    n/a      n/a       30,596       first_routing.rst
R6   5a460b0    4       global route -69.8    -3,443    5.4    792      n/a       30,892       first_routing.rst
R6   5a460b0    4       final        -55.7    -1,951    5.2    n/a      0         31,059       first_routing.rst
R7   e713758    4       clock tree   -28.4    -473      2.8    n/a      n/a       30,410       stream_gates.rst
R7   e713758    4       global route 1.7      0         10.2   652      n/a       30,771       stream_gates.rst
R7   e713758    4       final        7.6      0         9.0    n/a      0         30,918       stream_gates.rst
S1   17df8ad    4       sign-off     -55.7    n/a       3.0    n/a      0         30,882       whole_signoff_1.rst
R8   17df8ad+   4       final        -34.0    -380.0    10.8   594      6         n/a          clock_slew_trial.rst
R9   17df8ad+   4       final        -1.6     -1.6      13.1   616      0         n/a          clock_slew_trial.rst
R10  5e3a1d0    4       placement    -1.4     -2.8      -8.7   n/a      n/a       29,027       merged_tree_grid.rst
R10  5e3a1d0    4       clock tree   -27.4    -109      10.0   n/a      n/a       29,995       merged_tree_grid.rst
R10  5e3a1d0    4       global route -29.7    -134      10.1   699      n/a       30,274       merged_tree_grid.rst
R10  5e3a1d0    4       final        -9.5     -17.1     9.6    n/a      0         30,445       merged_tree_grid.rst
R11  688dafb    4       placement    17.4     0         -8.3   n/a      n/a       28,937       planned_clock_tree.rst
R11  688dafb    4       clock tree   2.3      0         10.0   n/a      n/a       29,499       planned_clock_tree.rst
R11  688dafb    4       global route 12.6     0         10.1   1,104    n/a       29,749       planned_clock_tree.rst
R11  688dafb    4       final        15.7     0         13.9   n/a      0         29,924       planned_clock_tree.rst
S2   cecfd12    4       sign-off     14.0     n/a       13.4   n/a      0         29,924       signoff_2.rst
T1   a455541+   4       global route 2.0      0         10.2   708      n/a       29,681       skid_square.rst
T2   a455541+   4       final        8.6      0         10.8   1,060    0         29,875       skid_square.rst
T3   a455541+   4       final        -21.3    -168.4    11.1   n/a      0         29,947       skid_square.rst
T4   a455541+   4       final        4.1      0         8.5    1,153    0         30,269       skid_square.rst
T5   a455541+   4       final        6.3      0         7.4    1,403    0         29,863       skid_square.rst
T6   a455541+   4       global route -30.3    -237.6    10.1   994      n/a       29,774       skid_square.rst
R12  54eb1c9    4       placement    7.1      0         -8.6   n/a      n/a       28,961       skid_square.rst
R12  54eb1c9    4       clock tree   0.6      0         10.0   n/a      n/a       29,455       skid_square.rst
R12  54eb1c9    4       global route 6.1      0         10.1   639      n/a       29,701       skid_square.rst
R12  54eb1c9    4       final        17.8     0         9.9    n/a      0         29,877       skid_square.rst
S3   34f086b    4       sign-off     16.3     n/a       13.0   n/a      0         29,877       closure.rst
S4   3865ba9    4       release      16.3     n/a       13.0   n/a      0         29,877       release_1_0.rst
E1   a3928d2    4       ECO          10.8     0         10.6   n/a      0         29,894       release_1_1.rst
S5   a3928d2    4       ECO sign-off 9.9      n/a       9.7    n/a      0         29,894       release_1_1.rst
S6   a63fc1d    4       release      16.3     n/a       13.0   n/a      0         29,877       release_1_1.rst
S7   a63fc1d    4       ECO release  n/a      n/a       n/a    n/a      n/a       29,894       release_1_1.rst
S8   778c30b    4       release      16.3     n/a       13.0   n/a      0         29,877       release_1_1.rst
S9   778c30b    4       ECO release  9.9      n/a       9.7    n/a      0         29,894       release_1_1.rst
S10  698a7bb    4       release      16.3     n/a       13.0   n/a      0         29,877       release_1_1.rst
S11  698a7bb    4       ECO release  9.9      n/a       9.7    n/a      0         29,894       release_1_1.rst
G1   678520e-   4       placement    16.1     0         -8.3   n/a      n/a       29,082       grade_1g2.rst
G1   678520e-   4       global route 8.2      0         11.0   530      n/a       29,729       grade_1g2.rst
G1   678520e-   4       final        7.2      0         11.3   n/a      0         29,899       grade_1g2.rst
G1   678520e-   4       timing       1.5      n/a       10.9   n/a      n/a       29,899       grade_1g2.rst
G2   678520e    4       global route 5.1      0         11.0   564      n/a       29,701       grade_1g2.rst
G2   678520e    4       final        9.4      0         10.4   n/a      0         29,871       grade_1g2.rst
G3   678520e+   4       placement    18.4     0         -8.4   n/a      n/a       28,915       grade_1g2.rst
G3   678520e+   4       global route 4.2      0         3.6    121      n/a       30,180       grade_1g2.rst
G3   678520e+   4       final        8.0      0         9.8    n/a      0         30,374       grade_1g2.rst
G4   678520e+   4       placement    -38.4    -682.5    -8.2   n/a      n/a       28,967       grade_1g2.rst
G4   678520e+   4       final        -3.2     -4.8      9.6    n/a      0         30,181       grade_1g2.rst
G5   ee078cd    4       placement    18.4     0         -8.4   n/a      n/a       28,915       grade_1g2.rst
G5   ee078cd    4       global route -4.1     -16.2     1.2    569      n/a       30,053       grade_1g2.rst
G5   ee078cd    4       final        6.1      0         7.4    n/a      0         30,207       grade_1g2.rst
G5   ee078cd    4       timing       7.5      n/a       8.3    n/a      n/a       30,207       grade_1g2.rst
S12  477f4b4    4       sign-off     7.5      n/a       8.3    n/a      0         30,207       release_2_0.rst
S13  97b24c9    4       release      16.3     n/a       13.0   n/a      0         29,877       release_2_0.rst
S14  97b24c9    4       ECO release  9.9      n/a       9.7    n/a      0         29,894       release_2_0.rst
S15  97b24c9    4       release      7.5      n/a       8.3    n/a      0         30,207       release_2_0.rst
S16  97b24c9    4       release      16.3     n/a       13.0   n/a      0         29,877       release_2_0.rst
S17  97b24c9    4       ECO release  9.9      n/a       9.7    n/a      0         29,894       release_2_0.rst
S18  97b24c9    4       release      7.5      n/a       8.3    n/a      0         30,207       release_2_0.rst
P1   e7054aa+   4       global route n/a       n/a       n/a    2        n/a       30,226       spare_cells.rst
P2   e7054aa+   4       final        11.0      0         10.6   n/a      0         30,226       spare_cells.rst
P3   e7054aa+   4       timing       7.1       n/a       9.3    n/a      0         30,226       spare_cells.rst
P4   e7054aa+   4       final        n/a       n/a       n/a    n/a      0         30,226       spare_cells.rst
P5   e7054aa+   4       route failed n/a       n/a       n/a    n/a      6         30,226       spare_cells.rst
P6   60cabbb    4       final        10.7      0         10.6   2        0         30,226       spare_cells.rst
M1   60cabbb    4       final        10.8      0         10.6   n/a      0         30,226       spare_cells.rst
S19  60cabbb    4       sign-off     9.3       n/a       9.7    n/a      0         30,226       spare_cells.rst
S20  2abff54    4       release      16.3      n/a       13.0   n/a      0         29,877       release_1_2.rst
S21  2abff54    4       ECO release  9.9       n/a       9.7    n/a      0         29,894       release_1_2.rst
S22  2abff54    4       release      9.3       n/a       9.7    n/a      0         30,226       release_1_2.rst
E2   b71fa0c+   4       final        -87.5    -4,276    12.6   n/a      0         30,247       load_port_fixes.rst
L1   b71fa0c+   4       final        8.7      0         10.4   n/a      n/a       29,775       load_port_fixes.rst
G6   b71fa0c+   4       final        -21.2    -74.0     7.4    n/a      n/a       29,764       load_port_fixes.rst
L2   b71fa0c+   4       final        16.4     0         11.2   n/a      n/a       30,173       load_port_fixes.rst
G7   b71fa0c+   4       final        -17.6    -48.1     7.6    n/a      n/a       30,110       load_port_fixes.rst
L3   31ad2cb+   4       final        0.8      0         4.0    n/a      n/a       30,321       load_port_fixes.rst
G8   31ad2cb+   4       final        -25.3    -133.7    6.4    n/a      n/a       29,973       load_port_fixes.rst
L4   a136cab    4       final        13.3     0         10.1   n/a      0         29,801       load_port_fixes.rst
G9   a136cab    4       final        -7.4     -15.2     7.9    n/a      0         29,710       load_port_fixes.rst
L5   31ad2cb+   4       final        1.7      0         10.1   n/a      n/a       29,790       load_port_fixes.rst
G10  31ad2cb+   4       final        -26.6    -47.8     7.1    n/a      n/a       29,694       load_port_fixes.rst
G11  31ad2cb+   4       final        -9.1     -17.9     7.3    n/a      n/a       29,710       load_port_fixes.rst
G12  31ad2cb+   4       final        -6.7     -61.0     5.6    n/a      n/a       29,650       load_port_fixes.rst
P7   a136cab    4       final        13.3     0         10.1   155      0         30,133       load_port_fixes.rst
S23  a136cab    4       sign-off     23.2     n/a       5.8    n/a      0         30,133       load_port_fixes.rst
S24t a136cab    4       timing       0.0      n/a       6.1    n/a      n/a       29,710       load_port_fixes.rst
L6   887c17b+   4       final        6.2      0         13.3   612      0         29,765       load_port_fixes.rst
P8   887c17b+   4       final        6.2      0         13.3   5        0         30,097       load_port_fixes.rst
S26p 887c17b+   4       parasitics   n/a      n/a       n/a    n/a      n/a       30,097       load_port_fixes.rst
L7   887c17b+   4       final        13.3     0         10.8   n/a      0         29,798       load_port_fixes.rst
P9   887c17b+   4       final        13.3     0         10.8   1        0         30,130       load_port_fixes.rst
S25r 887c17b    4       record       0.0      n/a       6.1    n/a      n/a       29,710       load_port_fixes.rst
S26r 887c17b+   4       record       23.2     n/a       8.4    n/a      0         30,130       load_port_fixes.rst
G13  887c17b+   4       final        -3.5     -10.4     5.3    n/a      0         29,712       load_port_fixes.rst
S27  411d2c8    4       release      23.2     n/a       8.4    n/a      0         30,130       release_1_3.rst
S28  411d2c8    4       release      0.0      n/a       6.1    n/a      0         29,710       release_1_3.rst
B1   7583a22    4       bench        n/a      n/a       n/a    n/a      n/a       n/a          core_reset_pulse.rst
B2   7583a22    4       gate sim     n/a      n/a       n/a    n/a      n/a       n/a          core_reset_pulse.rst
B3   7583a22    4       gate sim     n/a      n/a       n/a    n/a      n/a       n/a          core_reset_pulse.rst
==== ========== ======= ============ ======== ========= ====== ======== ========= ============ ========================
