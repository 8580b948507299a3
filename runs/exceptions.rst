Timing exceptions on the signed-off layout
==========================================

Sign-off of the closed block counts 13 timing exceptions covering 4,465 of
35,643 endpoints. ``scripts/exceptions.tcl`` lists the endpoints behind each
exception and groups them by register, so that every group can be held to
the reason written above its command in the SDC.

Run
---

The script read the closure stage's database
(``build/flow/results/asap7/amboseli_dpd/eco/6_final.odb``), the SS
extraction that the sign-off run ``build/signoff/amboseli_dpd_solo`` made of
that layout, and the same libraries as that run. The constraints are those of
commit 762e7f0, which that run also read. Those are its own copies of the kit's sequential libraries, without
the ``when`` conditions of the clock gate arcs. With the kit's files the
gated clocks stop in ``shift``, and the crossing exceptions there cover 4
endpoints each instead of 152 and 134. The constraints were read as sign-off
reads them: delay limits first, then every endpoint found with the false paths
held back, then the false paths. The two modes ran side by side, each with
one thread, in about four minutes and under 2 GB::

   EXCEPTION func common.sdc:21 set_max_delay 941 -ignore_clock_latency -from {core_clk} -to {ring_clk} endpoints 152 groups 5
   EXCEPTION func common.sdc:22 set_max_delay 941 -ignore_clock_latency -from {ring_clk} -to {core_clk} endpoints 134 groups 13
   EXCEPTION func func.sdc:75 set_max_delay 941 -ignore_clock_latency -from {core_rst_n ring_rst_n} endpoints 5 groups 5
   EXCEPTIONS func 6 endpoints 582
   EXCEPTION shift shift.sdc:46 set_max_delay 4000 -ignore_clock_latency -from {core_rst_n ring_rst_n} endpoints 1654 groups 112
   EXCEPTION shift shift.sdc:52 set_false_path -from {core_rst_n ring_rst_n} -to {373 ports} endpoints 3 groups 3
   EXCEPTIONS shift 7 endpoints 3883

The command was, for each mode::

   EXCEPTIONS_MODE=func EXCEPTIONS_OUT=DIR EXCEPTIONS_ODB=DATABASE EXCEPTIONS_SPEF=SPEF \
     EXCEPTIONS_LIBS="LIBRARIES" FLOW_VARS=build/flow/objects/asap7/amboseli_dpd/base/vars.tcl \
     openroad -no_splash -threads 1 -exit scripts/exceptions.tcl

It writes ``MODE_endpoints.tsv`` (one row for each endpoint of each exception,
with its register group, the constant on its scan enable and its launching
registers) and ``MODE_groups.tsv`` (the counts by group).

================  ====  =====  =====
exception         func  shift  total
================  ====  =====  =====
common.sdc:21     152   152    304
common.sdc:22     134   134    268
common.sdc:23     152   152    304
common.sdc:24     134   134    268
func.sdc:75       5            5
func.sdc:76       5            5
shift.sdc:46            1,654  1,654
shift.sdc:47            1,654  1,654
shift.sdc:52            3      3
total             582   3,883  4,465
================  ====  =====  =====

The sum agrees with sign-off, which counts each exception in each mode, so an
endpoint is counted again under each exception and mode that covers it.
Counted once, there are 291 endpoints in ``func``, 1,789 in ``shift`` and
1,792 over both.

Findings
--------

Every path between the clocks starts at a ``sync_2ff`` source or at
``command_hold`` or ``mirror_hold``, on every path into each endpoint and not
only the worst. It ends at a synchroniser's first stage or at a register that
loads the held word only on the synchronised request. One endpoint is the
enable of the clock gate that synthesis made for ``u_capture_readout``'s read
address, which is ``command_take`` of a fetch and is qualified in the same
way. In ``shift`` the scan enable of every covered register and clock gate is
1.

No endpoint is unsafe, and no constraint needs to change. Two comments name
less than their exceptions cover. In ``func`` the reset exceptions also end at
three inputs of the reset synchronisers' test-mode bypass cells, which
``test_mode = 0`` leaves with nothing timed behind them. The comment says that
the resets reach only their synchroniser stages. In ``shift`` the reset
exceptions also cover 38 clock gate enables, which shift ignores because their
test enable is 1, and the three ``tready`` outputs, which the false path to
the outputs covers as well. The comment speaks of registers alone. The
specification's section on timing exceptions states both.

To show what the ``shift`` hold exception hides, the run was repeated at FF
with ``EXCEPTIONS_LEAVE_OUT=shift.sdc:47``. Of the 1,651 endpoints then timed
for hold (the outputs stay cut), all but the two synchroniser first stages
meet hold, the worst of them with 33.0 ps::

   u_core_reset.u_sync.stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  230.34  194.08  -36.26 (VIOLATED)
   u_ring_reset.u_sync.stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  167.31  131.42  -35.90 (VIOLATED)
   u_ring_node.out_data[48]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  166.48  199.48   32.99 (MET)
   u_capture_control.pd_index[9]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  221.43  257.61   36.18 (MET)

Both misses are a reset input that reaches its synchroniser with only the
input buffer ahead of it, which is the case the exception is written for.

Group counts
------------

The group tables that the script writes give the counts in the
specification's section on timing exceptions. The crossing groups of
``func`` (``shift`` has the same), with the registers that launch every path
into them::

   common.sdc:21   148  register u_event_bridge.mirror_copy[*]/D  <-  u_event_bridge.mirror_hold[*]
   common.sdc:21     1  register u_event_bridge.u_sync_command_acknowledge.stage1/D  <-  u_event_bridge.command_acknowledge
   common.sdc:21     1  register u_event_bridge.u_sync_core_acknowledge.stage1/D  <-  u_event_bridge.u_core_resync.acknowledge
   common.sdc:21     1  register u_event_bridge.u_sync_core_request.stage1/D  <-  u_event_bridge.u_core_resync.request
   common.sdc:21     1  register u_event_bridge.u_sync_mirror_request.stage1/D  <-  u_event_bridge.mirror_request
   common.sdc:22     1  clock_gate _172903_/ENA  <-  u_event_bridge.command_hold[*]
   common.sdc:22     1  register u_capture_readout.fetch/D  <-  u_event_bridge.command_hold[*]
   common.sdc:22    11  register u_capture_readout.read_address[*]/D  <-  u_event_bridge.command_hold[*]
   common.sdc:22     1  register u_capture_readout.read_memory/D  <-  u_event_bridge.command_hold[*]
   common.sdc:22     1  register u_event_bridge.u_sync_command_request.stage1/D  <-  u_event_bridge.command_request
   common.sdc:22     1  register u_event_bridge.u_sync_mirror_acknowledge.stage1/D  <-  u_event_bridge.mirror_acknowledge
   common.sdc:22     1  register u_event_bridge.u_sync_ring_acknowledge.stage1/D  <-  u_event_bridge.u_ring_resync.acknowledge
   common.sdc:22     1  register u_event_bridge.u_sync_ring_request.stage1/D  <-  u_event_bridge.u_ring_resync.request
   common.sdc:22     3  register u_event_unit.arrival_kind[*]/D  <-  u_event_bridge.command_hold[*]
   common.sdc:22    48  register u_event_unit.arrival_target[*]/D  <-  u_event_bridge.command_hold[*]
   common.sdc:22     1  register u_event_unit.arrival_valid/D  <-  u_event_bridge.command_hold[*]
   common.sdc:22    32  register u_event_unit.arrival_word0[*]/D  <-  u_event_bridge.command_hold[*]
   common.sdc:22    32  register u_event_unit.arrival_word1[*]/D  <-  u_event_bridge.command_hold[*]
   func.sdc:75       1  cell _089150_/A1 -  <-  ring_rst_n
   func.sdc:75       1  cell _089191_/A1 -  <-  ring_rst_n
   func.sdc:75       1  cell _089210_/A2 -  <-  core_rst_n
   func.sdc:75       1  register u_core_reset.u_sync.stage1/D  <-  core_rst_n
   func.sdc:75       1  register u_ring_reset.u_sync.stage1/D  <-  ring_rst_n

The reset exceptions of ``shift`` (``shift.sdc:46``) by unit::

   u_ring_registers           747
   u_datapath                 489
   u_event_bridge             165
   u_event_unit                71
   u_capture_readout           44
   clock gate                  38
   u_ring_node                 34
   u_capture_control           32
   u_correlator                29
   ports                        3
   u_core_reset                 1
   u_ring_reset                 1
   total                     1654

Not checked
-----------

Only the SS corner was used for the endpoint lists and only FF for the hold
figures above. The handshake protocol itself (resync, drops and refusals) is
not a timing matter. The bench and the crossings check of sign-off cover it,
and neither was run here.
