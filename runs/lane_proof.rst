Lane register proof against the RTL
====================================

Sign-off's ``rtl`` check proves each register's next state in the lane's
layout netlist equal to the RTL's. With state-machine recoding off
(``SYNTH_FSM=0``), 4 of 15,307 registers still differed (``out_data[43:42]``
and ``final_byte[1:0]`` of the output queue), all through 11 RTL registers
that had no partner in the netlist. We traced those registers in the
synthesis log and made the lane's synthesis keep them. The RTL is unchanged.

Cause
-----

The registers were not merged with others. ``opt_dff`` replaced them by
constants. The assembler loads the offset stream's last-byte fields as
``{write_offset_to[3:0] - 4'd1, 2'd3}`` or ``6'd63`` (main) and
``{offset_spill_words[3:0], 2'd0} - 6'd1`` (spill), so bits [1:0] of
``emit_main_last`` and ``emit_spill_last`` for that stream only ever load 1.
These flops have no reset, and we strip the init attributes ahead of
synthesis. ``opt_dff`` therefore takes their unknown start value as a don't
care and ties each bit to 1::

    Setting constant 1-bit at position 0 on $auto$ff.cc:337:slice$3032 ($dffe) from module rxc_lane.
    Setting constant 1-bit at position 1 on $auto$ff.cc:337:slice$3032 ($dffe) from module rxc_lane.

Next, the three offset ring slots load their header bits [43:42] from those
flops, with a synchronous reset to 2'b11. That turns them into constants as
well::

    Adding SRST signal on $driver$u_back.u_output_queue.u_offset_ring.g_slot[0].slot_header ($dff) from module rxc_lane (D = \u_back.u_assembler.emit_spill_last [7:6], Q = \u_back.u_output_queue.u_offset_ring.g_slot[0].slot_header [43:42], rval = 2'11).
    Setting constant 1-bit at position 1 on $auto$ff.cc:337:slice$9604 ($sdff) from module rxc_lane.

The check starts both designs from the same state. The RTL's copies can hold
0 until they are first loaded, and ``final_byte`` and ``out_data`` read them,
so those registers differ. Tying the bit to 1 is sound for the RTL's unknown
start value, but it leaves the proof no register to pair with the RTL's
own. In the stock log, 35 flop bits
in all are set constant this way, across ``opt`` calls in both the coarse and
the fine steps of ``synth``.

Setting
-------

``SYNTH_KEEPDC=1`` in ``rxc_lane_SYNTH_ENV`` (``mk/flow.mk``) makes
``flow/synth.tcl`` run the steps of Yosys ``synth`` one by one, with
``-keepdc`` on every ``opt`` and ``opt_expr`` and on the ``opt -purge`` that
follows. With ``-keepdc``, ``opt_dff`` no longer takes an unknown start
value as a don't care, and such a flop stays in place. ``synth`` has no
option that reaches its inner ``opt`` calls, and that is why the steps are
written out. The top does not set the variable and still runs ``synth``
itself.

The branch's steps were checked against ``synth``. Our copy of
``flow/synth.tcl`` with every ``-keepdc`` removed was run with
``SYNTH_KEEPDC=1``, and the netlist it wrote was byte for byte the one from
the stock path (``cmp`` on ``1_synth.v``). We tried three placements of
``-keepdc``, all on the same RTL and with ``SYNTH_FSM=0``:

======================================== ======== ======== ========== ================================
``-keepdc`` on                           cells    flops    area (um2) ``rtl`` on the floorplan
======================================== ======== ======== ========== ================================
nowhere (present settings)               59,301   15,264   8,918.6    fail, 4 of 15,307 registers differ
``opt_dff`` and ``wreduce`` only         59,625   15,281   8,952.9    pass, 8 of 47,545 points rest on
                                                                      random cycles
every ``opt``, ``opt_expr``, ``wreduce`` 59,945   15,314   8,980.0    pass, full proof
every ``opt`` and ``opt_expr`` (chosen)  59,805   15,299   8,967.9    pass, full proof
======================================== ======== ======== ========== ================================

We chose the last row, since it is the smallest setting that gives a full
proof. It costs 504 cells (0.85%), 35 flops and 49.3 um2 (0.55%), and the
SLVT share goes from 11.9% to 12.7%. Of the 35 added flops, 10 are the
registers that had no partner (``u_back.main_last[7:6]``,
``u_back.spill_last[7:6]`` and six ``offset_header`` bits). The other 25 are
constant bits that the check had not flagged. Among them are
``emit_next_line`` and ``emit_spill_line`` bits [27] and [83:80],
``u_front.u_window.s1_column[1]`` to ``s3_column[1]``, ``close_column[1]``
and eleven ``u_back.u_assembler.context_*`` bits. No flop of the stock
netlist is lost.

Results
-------

=========================== ============================== ==============================
figure                      present settings               ``SYNTH_KEEPDC=1``
=========================== ============================== ==============================
lane cells                  59,301                         59,805
lane flops                  15,264                         15,299
lane cell area (um2)        8,918.6                        8,967.9
``rtl`` registers           4 of 15,307 differ             15,314 of 15,314 proved
``rtl`` outputs             169 of 169                     169 of 169
``rtl`` clocks, resets      15,279 of 15,279               15,299 of 15,299
``rtl`` macro inputs        1,456 of 1,456                 1,456 of 1,456
``rtl`` verdict             FAIL, 216 s                    PASS, 6 of 6 items, 76 s
=========================== ============================== ==============================

Both runs used the floorplan database of their own synthesis, so both
netlists are compared at the same stage. The new netlist was also placed
(``make BUILD=build/proof lane-place THREADS=1``, 429 s of global placement
and 565 s of placement), and ``rtl`` passes on the placed database with the
same counts (6 of 6 items, 131 s). With the present settings the result
matches the placed probe in ``runs/third_pass.rst`` exactly, with the same 4
registers and the same 11 without a partner. After the change,
``points.txt`` still lists ``stg_space[2]`` as only in the RTL. No flop of
the netlist carries that name, but every register's next state is proved,
so the check does not count it as a miss.

The top's synthesis does not change. ``make top-synth`` in the same build
folder wrote a ``1_synth.v`` identical to ``build/rxc_top/1_synth.v`` (32,088
cells, 10,163 flops, 4,890.5 um2). Its synthesis stamp will still change,
because the stamp hashes ``flow/synth.tcl``.

Commands
--------

All runs were in ``build/proof`` with one thread. Each database was
renamed into ``build/proof/probe`` first, and its netlist copied next to it::

    make BUILD=build/proof lane-synth
    make BUILD=build/proof lane-floorplan THREADS=1
    IN_ODB=build/proof/rxc_lane/2_floorplan.odb OUT_ODB=build/proof/probe/keepdc_floorplan.odb \
      openroad -no_init -no_splash -exit build/proof/probe/rename_ties.tcl
    signoff run build/proof/lane_rtl.toml --only rtl -j 1 --out build/proof/so_rtl_base
    signoff run build/proof/lane_rtl.toml -D probe=keepdc_floorplan --only rtl -j 1 --out build/proof/so_rtl
    make BUILD=build/proof lane-place THREADS=1
    signoff run build/proof/lane_rtl.toml -D probe=keepdc_place --only rtl -j 1 --out build/proof/so_rtl_place
    make BUILD=build/proof top-synth

The present settings' run (``probe`` left at ``base_floorplan``) used the
same two make targets before ``SYNTH_KEEPDC=1`` was added.

``build/proof/lane_rtl.toml`` is an uncommitted copy of
``signoff/rxc_lane.toml``. Its ``[files]`` point at a netlist and a database
under ``build/proof/probe``, selected by the variable ``probe``, and it has
no ``gds`` entry because the ``rtl`` check does not read one. The check
writes its own netlist from the database. The floorplan adds a tie cell for
each macro and names it after its net, and the netlist written from that
database cannot be read (``Failed to detect width for identifier
\u_front.u_descriptors.u_macro_tielo``). The probe therefore runs the final
stage's renaming (``flow/final.tcl``) on the floorplan database with a short
OpenROAD script, ``build/proof/probe/rename_ties.tcl``, before the check. It
renamed 12 instances.

Not checked
-----------

The new netlist has been proved at the floorplan and placement stages
only. The lane's layout has not been rebuilt beyond placement with the
setting, so ``build/rxc_lane`` and its sign-off report still hold the old
netlist. The placement ran with the working tree's lane settings at the
time, which include a north strap pitch (``NORTH_STRAP_PITCH=1.8``) that is
not in a commit yet. Its timing estimate (setup -16.2 ps and -782.9 ps total
at SS, hold -6.7 ps at FF) is not compared with the earlier placement,
because the power grid differs as well as the netlist. The ``rtl`` check was
run on its own. No other sign-off check and no whole sign-off run were
made.
