Closing the open items of the first sign-off
=============================================

Run R09 left slack, clock skew and slew, port buffers, electrical slew and the static drop open
(``runs/signoff_r09.rst``). Runs R10 to R15 take each cause in turn. Every run starts from the same
synthesized netlist of run R06 and goes from the floorplan to detailed routing in about seven
minutes, so each was judged routed, with the flow's own extraction, the clock tree report
(``make clock-report``) and, where it decided something, ``signoff run --only``.

Causes and fixes
----------------

Shift-mode hold (-75 ps on ``scan_in[8]``) was never repaired, because the flow read the functional
constraints, which hold ``scan_en`` and the chain inputs by case analysis. The layout stages now read
``constraints/ginan_gc_flow.sdc``, which frees them. From R10 on, sign-off reads no hold miss in
shift mode.

The 260 unbuffered ports got ``buffer_ports`` right after placement. In R13 timing repair removed one
of these buffers again (``axi_rdata[189]``), so from R15 the net between each port and its buffer is
held.

The static drop of 4.67% sat in the rows above the last M6 strap, which were fed from one side
through the M5 straps and carry the hold and port buffers of the north pins. Halving the M6 pitch to
5.4 um gave 1.93% (``--only power,ir`` on R10):

.. code-block:: text

   PASS  power   105.3 mW on the run test=workload, mode func, corner TT
   ir drop/VDD pass 1.9287 % (at most 3), 13.5 mV at rebuffer13346 (111.645, 184.41)
   ir drop/VSS pass 1.1309 % (at most 3), 7.92 mV at hold16679 (92.421, 184.68)

The clock slew misses had two sources. The skid buffer's leaves held up to 21 sinks over 27 um, and
leaves of at most 12 sinks within 20 um cured them. The SRAM clock gates could not drive the 25 fF
SRAM pin within 60 ps at the slow corner: ``ICGx3`` gave 70 ps at TT, ``ICGx5`` 73 ps at SS, and
``ICGx8DC`` 35 ps. Raising a gate up the tree overloaded the net it joined, first when three gates
shared one (79.4 ps at TT, R11), then with one gate a net (63.5 ps at SS, R13), so the gates are no
longer raised.

Slew on rebuffered nets and the last few picoseconds of setup and hold vary by about 10 ps from run
to run once detailed routing and extraction are done, so they are mended by the ECO stage
(``flow/eco.tcl``) on the routed database.

What the ECO does not mend
--------------------------

Two misses survive the ECO of R16.

The input paths from ``axi_rdata`` into the R skid buffer (``u_fill_engine.u_data_skid``) leave
378 ps after the 455 ps input budget. The port buffer drives about 18 fF of wire to the skid buffer,
the skid's select (``AO33x2``) takes 125 ps at SS, and two hold buffers sit behind it, because the
same gate also carries the short path from the skid's spare register. Setup repair reports that it
can do no more. The flow reads +6.2 ps on ``axi_rdata[165]`` and sign-off -0.2 ps,
because the input delay counts from the mean clock arrival, which sign-off's own extraction of the
tree puts about 10 ps later than the flow's (R15: 269.9 ps against 259.5 ps at the reference
register). A second ECO round
made another net worse by 19 ps, and letting the bus use M5 for its jogs (R17) cost 7 ps on the same
kind of path, so both were dropped.

Eight pins break the 0.32 ns slew limit at SS by up to 0.094 ns, and the flow's own timing reads
them too (up to 0.432 ns). Each is the input of a repeater on a
two-pin net of 40 to 53 um with about 50 fF of wire near the north edge, on the pass-through bus or
one of the nets that repair split from it. Those nets inherit the bus's M6-only rule, so a repeater
that legalization moved off the pin row is reached by a detour. The ECO's slew repair finds them and
inserts repeaters, which inherit the same rule.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Routed setup / hold (ps)
     - Clock slew, worst (ps)
     - Sign-off
   * - R10
     - flow constraints, port buffers, M6 at 5.4 um, leaves of 12 sinks, slew repair after setup repair
     - +12.0 / +3.7
     - 70.8 at TT (SRAM gates)
     - slack passes (+12.5 / +4.3 ps), 12 pins over the slew limit (0.332 ns), drop 1.93%
   * - R11
     - ``ICGx5``, bus on M6
     - -3.3 / +3.7
     - 79.4 at TT (raised gates)
     -
   * - R12
     - one raised gate a net
     - +7.6 / +5.5
     - 72.8 at SS (gate output)
     -
   * - R13
     - ``ICGx8DC``, 15% slew margin
     - +8.6 / +10.5
     - 63.5 at SS (raised gate input)
     - slack passes (+14.3 / +10.0 ps), 35 pins over the slew limit (0.389 ns), one port unbuffered
   * - R14
     - gates not raised, ECO stage
     - -0.9 / -0.9, +16.0 / +6.0 after the ECO
     - 58.0 at SS
     -
   * - R15
     - port nets held
     - +2.5 / +8.6, +3.6 / +11.2 after the ECO
     - 54.2 at SS
     - setup -3.4 ps (``axi_rdata[165]``), 7 pins over the slew limit (0.419 ns)
   * - R16
     - ECO setup margin 12 ps
     - +2.5 / +8.6, +6.2 / +11.2 after the ECO
     - 54.2 at SS
     - setup -0.2 ps (``axi_rdata[165]``), 8 pins over the slew limit (0.414 ns); whole run in
       ``runs/signoff_r16.rst``
   * - R17
     - bus nets allowed on M5 and M6
     - -7.3 / -0.8, -6.3 / +6.3 after the ECO
     -
     - not run
   * - R18
     - R16 with the constant scan_out drivers removed at stitching
     - +9.0 / -14.0, +22.5 / +11.3 after the ECO
     - 64.8 at SS (8 pins)
     - ``--only structure`` passes; not adopted, see below

Figures are the flow's own at SS for setup and FF for hold. Paths through an SRAM rest on its
typical-only timing view with a 10% derate, so they are estimates.

The whole run of R16 (``runs/signoff_r16.rst``) found 32 nets named ``scan_out[n]`` with a driver that
can fight the port's. Synthesis drives each ``scan_out`` from a tie cell through a buffer, and the
stitching removed only a tie cell on the port's own net, so each buffer was left driving a net of the
port's name. Run R18 removed the whole unread driver cone at stitching, and sign-off's structure check
then passed. Its placement came out differently, though, and its clock tree broke the 60 ps clock
slew limit at SS on 8 pins (64.8 ps), which R16 meets. R18 was therefore not adopted in this landing,
and the structure item stays open.

