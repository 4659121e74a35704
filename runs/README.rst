.. ===========================================================================
.. README.rst - table of layout runs
.. ===========================================================================

==========
Run table
==========

Every run that decided something is listed in the table below, failed ones
too. Slacks are at the SS corner in ps, with ideal clocks before the clock
tree. Area is the placed standard-cell and macro area. A record of each run
is kept beside this file.

==== ========== ======= ============ ======== ========= ====== ======== ========= ============ ========================
Run  Commit     LANES   Stage        WNS      TNS       Hold   Overflow DRC       Area (um2)   Record
==== ========== ======= ============ ======== ========= ====== ======== ========= ============ ========================
R1   a9ccbc0    8       synthesis    n/a      n/a       n/a    n/a      n/a       31,601       trial_synthesis.rst
R2   0628a5c    8       placement    -184.2   -3,477    -4.1   n/a      n/a       34,698       trial_synthesis.rst
R3   a9ccbc0    4       synthesis    n/a      n/a       n/a    n/a      n/a       26,345       trial_synthesis.rst
R4   a9ccbc0    4       global place failed: a lane region over 100% (GPL-0301)        n/a          trial_synthesis.rst
R5   a9ccbc0    4       placement    -65.1    -555.6    -8.5   n/a      n/a       28,872       trial_synthesis.rst
==== ========== ======= ============ ======== ========= ====== ======== ========= ============ ========================
