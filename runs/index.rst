.. ===========================================================================
.. index.rst : table of runs
.. ===========================================================================

###########################################
Chumphon-TVU runs
###########################################

Each run that decided something is listed in the following table, with its
record. Slack is setup at SS and hold at FF, in ps. Area is the synthesized
standard-cell area without the SRAMs.

===== ======================== ============ ======== ====== ======= ========== ===== ============ ===================================
Run   Stage reached            Commit       WNS      TNS    Hold    Overflow   DRC   Area (um2)   Record
===== ======================== ============ ======== ====== ======= ========== ===== ============ ===================================
001   synthesis, LANES = 8     working tree n/a      n/a    n/a     n/a        n/a   15,872       ``001_first_synthesis.rst``
002   global placement         working tree +57.9    0      +10.75  not routed n/a   12,917       ``002_placed_trial.rst``
003   global placement (CI)    6e2c297      +57.9    0      +10.75  not routed n/a   12,917       ``003_placed_commit.rst``
004   GDS, partial sign-off    working tree -1.54    -1.54  passed  0          0     12,917       ``004_first_route.rst``
005   GDS, whole sign-off      01e5b86      -47.5    -136.4 +4.58   0          0     12,853       ``005_rebuild_and_eco.rst``
006   global route (trial)     working tree +2.95    0      +6 est. 0          n/a   12,853       ``006_fanout_hold_trial.rst``
007   GDS, sign-off by hand    935a10e      +19.8    0      -2.75   0          0     12,886       ``007_clean_rebuild.rst``
008   GDS, whole sign-off      4e2a21a      +23.0    0      +7.57   0          0     12,882       ``008_closure_rebuild.rst``
009   GDS, whole sign-off      13941b3      +23.0    0      +7.53   0          0     12,882       ``009_grid_rebuild.rst``
010   mutant proofs (RTL)      23dd8ce      n/a      n/a    n/a     n/a        n/a   n/a          ``010_mutant_proofs.rst``
011   GDS, release run of 1.1  6515608      +23.0    0      +7.53   0          0     12,882       ``011_release_1_1.rst``
012   mutant proofs (RTL)      4eba576      n/a      n/a    n/a     n/a        n/a   n/a          ``012_mutant_proofs_function.rst``
013   ECO routing trial        working tree n/a      n/a    n/a     n/a        n/a   12,882       ``013_eco_routing_trial.rst``
014   ECO patch, routing       working tree +20.9    0      n/a     n/a        n/a   n/a          ``014_segments_eco_development.rst``
015   ECO GDS, sign-off        working tree +8.5     0      +2.99   0          0     n/a          ``015_segments_eco_routed.rst``
016   GDS, release run of 1.2  947d44b      +8.5     0      +2.99   0          0     n/a          ``016_release_1_2.rst``
017   GDS, release run of 1.3  ef298b0      +12.7    0      +5.20   0          0         12,931       ``017_release_1_3.rst``
018   bench, admission test    3e5cc00      n/a      n/a    n/a     n/a        n/a   n/a          ``018_admission_test.rst``
===== ======================== ============ ======== ====== ======= ========== ===== ============ ===================================

Run 004, 005, 007, 008, 009, 011, 015, 016 and 017 figures are sign-off's (setup, hold, DRC markers beyond the
stock rules) and the routers' (overflow). The area of run 005 is that of the
netlist after constant cells are replaced by ties.
The slack of runs 002 and 003 is measured after ``repair_design`` in the
report session, with ideal clocks and placement parasitics. The slack of
run 014 is that of the patched database at SS with placement parasitics,
before routing; its area was not measured. Run 015 is release 1.2's
development build (stages from commit 434e396); the
synthesized area of its patched netlist was not measured.
