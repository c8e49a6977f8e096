Release 1.2: changed endpoints and their cones
==============================================

The release 1.2 patch lets the window reader take the accept queue's head
whenever it is idle and the queue is not empty, and an accept that finds the
queue full enters in the cycle in which the head leaves (interface, section
"Queues and discarded accepts"). The ECO copies the logic that this changes
into release 1.1's routed database. We found that logic by comparing the
synthesis of release 1.1 with the synthesis of the patched RTL, cut at every
register, and then wrote the fan-in cones of the changed endpoints as commands
for the physical ECO script.

All figures below come from ``make eco-cones`` with the scripts committed
with this record, on the sources of commit 77f317e. The base netlist is the
synthesis that release 1.1's database was built from, and the routed netlist
is release 1.1's ``8_final.v``.

Method
------

``eco/compare_registers.py`` reads both netlists through yosys against the
typical Liberty functions (``eco/read_netlist.tcl``). The clock gate and the
SRAM macros are black boxes. Every output of a register, clock gate or macro
and every primary input is a cut point, and every input pin of those cells
and every primary output is an endpoint:

* registers: D, RESET_B and CLK (8,464 registers, all ``sg13g2_dfrbpq_1``)
* clock gates: CLK, GATE and SCE (47 gates)
* macros: every input pin bit (9 macros)
* primary outputs

Registers are matched by instance name, and by output net where one
synthesis dropped the instance name (``u_window_reader.records`` is
``_47321_`` in one and named in the other). A register, gate or macro that
changes master stops the script, because a reset value is not part of an
endpoint function. All 28,376 endpoints matched by name.

Both functions of every endpoint are built into one AND-inverter graph over
the shared cut points, and each endpoint is decided in this order:

#. Both functions are the same node of the graph, so they are the same.
#. 8,192 random patterns give a difference. The pattern is evaluated again
   on both netlists directly before the endpoint is listed as changed.
#. ABC's SAT sweeping (``&fraig``) of a miter with one output per endpoint
   proves the output constant zero.
#. z3 solves the miter of the endpoint's cone alone, giving a proof or a
   counterexample.

An endpoint left after these steps is undecided and makes the script exit
with 1. The counterexamples are in ``changed_registers_cex.txt`` and every
verdict is in ``build/eco/compare/verdicts.txt``.

.. list-table::
   :header-rows: 1

   * - decided by
     - endpoints
   * - same node of the graph
     - 27,059
   * - ABC SAT sweeping
     - 1,239
   * - z3
     - 0
   * - counterexample (simulation)
     - 78
   * - undecided
     - 0

As a check of the sweeping, ``--solver z3`` sends the 1,239 endpoints to z3
alone. It proved all of them the same in 29 s and listed the same 78.

Changed endpoints
-----------------

.. list-table::
   :header-rows: 1

   * - unit
     - endpoints
     - count
   * - ``u_window_reader``
     - D of ``state[0]`` and ``state[5]`` (two of the seven one-hot bits
       that synthesis made of ``state``), ``step[1:0]``, ``first[15:0]``,
       ``event_id[11:0]``, ``event_bcid[11:0]``, ``trunc``, ``held[2:0]``,
       ``last_allowed``
     - 49
   * - ``u_window_reader.u_accept_queue``
     - D of ``write_pointer[2:0]`` and ``read_select[7:0]``, GATE of the
       eight entry gates ``g_slot[0..7].u_gate.u_cell``
     - 19
   * - ``u_record_table``
     - D of ``tag_copy[8:0]``
     - 9
   * - ``u_apb_regs.u_lost_counter``
     - D of ``pulse_q``, the counter's input register
     - 1
   * - total
     -
     - 78

No reset, clock, SCE, macro or output endpoint changed. The accept queue's
``count``, ``empty_flag`` and ``full_flag`` did not change either. They were
proved the same by SAT sweeping, not by structure. A refill is a push and a
pop in the same cycle, so the next count is the old one, where release 1.1
did neither. Only the pointers and the entry enables see the refill. The
``LOST`` counter itself (``low``, ``low_full``, ``high``) is also the same,
and only its input pulse differs.

Cones
-----

``eco/cones.py`` walks back from each changed endpoint in the patched
synthesis to the cut points and copies every gate on the way as it is, once
however many endpoints share it. It writes
``build/eco/flow/results/function_patch.tcl`` (4,618 lines) and
``build/eco/flow/reports/function_patch.txt``.

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - new cells (``eco_`` plus the synthesis name)
     - 774, 6,584.6 um2 at typical
   * - new nets
     - 774
   * - existing nets used as sources
     - 478, all register outputs (no macro output, port or constant)
   * - endpoint pins moved
     - 78
   * - cells of the routed database left without loads
     - 555

The largest masters are ``nand2_1`` (162), ``buf_1`` (136), ``inv_1``
(129), ``o21ai_1`` (74), ``a221oi_1`` (49) and ``a22oi_1`` (44). Of the
sources, 328 are the accept queue's entry registers (8 slots of 41 bits),
because ``event_id``, ``event_bcid``, ``first`` and ``tag_copy`` load from
the queue head and the head multiplexer lies in their cones.

.. list-table::
   :header-rows: 1

   * - endpoints
     - cone cells
   * - ``tag_copy`` (9)
     - 335
   * - ``first`` (16)
     - 246
   * - ``event_bcid`` (12)
     - 181
   * - ``event_id`` (12)
     - 177
   * - ``held`` (3)
     - 123
   * - ``step`` (2)
     - 116
   * - ``state`` (2)
     - 115
   * - ``read_select`` (8)
     - 54
   * - ``last_allowed``
     - 49
   * - entry gate enables (8)
     - 24
   * - ``trunc``
     - 22
   * - ``write_pointer`` (3)
     - 17
   * - ``pulse_q``
     - 13

The groups share cells, so the column adds up to more than 774.

In the routed database every register keeps its synthesis instance name.
The 70 changed registers are scan flops (69 ``sdfrbpq_1``, one
``sdfrbpq_2``) with the functional input still on D, and none of their D
pins sits behind a buffer. The accept queue's gates have no clones. The
generator moves the GATE of every clone of a gate, which was tried by
adding ``u_compactor.u_data_gate`` to the list (eight pins). The database
keeps the brackets of instance names escaped (``tag_copy\[0\]``), while port
and pin names are plain, and the patch writes them that way. A one-off
OpenROAD session on ``8_final.odb`` with stand-in procedures found every
driver pin as an output, every endpoint pin as an input, every master, and
no existing net or instance under a new name.

Before it writes the patch, the generator applies the written commands to
the routed netlist and proves every functional endpoint of the result
against the patched synthesis with the same method. Clock pins are left
out, because the tree and the gate clones rename their drivers, and so are
the scan inputs and ``scan_out``::

    check on the routed netlist: 19931 functional endpoints, 0 differ from the new synthesis

18,692 were the same node and 1,239 were proved by SAT sweeping. This also
shows that release 1.1's routed netlist matches its synthesis at every
unchanged functional endpoint.

Run times
---------

.. list-table::
   :header-rows: 1

   * - step (4 threads)
     - time
   * - ``make eco-synth``
     - 30 s
   * - ``eco/compare_registers.py``
     - 7 s
   * - ``eco/cones.py`` with the routed check
     - 13 s
   * - ``make eco-cones`` with the synthesis up to date
     - 22 s

Bad inputs
----------

Each script was run once on each of these inputs. The inputs were made
from the netlists and the list above and are not kept.

.. list-table::
   :header-rows: 1

   * - input
     - script
     - result
   * - an instance line without a comma between two pins in the patched
       synthesis
     - compare
     - exit 2, ``ERROR: syntax error, unexpected '.', expecting ')' or ','``
   * - an ``assign`` of an AND in the patched synthesis
     - compare
     - exit 2, ``cell $and$... is a $and, which has no cell model``
   * - ABC and z3 limited to one conflict
     - compare
     - exit 1, ``FAILED: 773 endpoints undecided``
   * - ``tag_copy[3]`` made a scan flop in the patched synthesis
     - compare
     - exit 2, ``cells change master``
   * - the two inputs of one ``nand2b_1`` in the record table swapped
     - compare
     - 79 changed, the extra one ``u_record_table.g_entry[35].used_bit D``
   * - ``write_pointer[2]`` hidden from the list (count line 77)
     - cones
     - exit 1, ``1 routed endpoints differ from the new synthesis, first
       register u_window_reader.u_accept_queue.write_pointer[2] D``
   * - the same broken instance line in the routed netlist
     - cones
     - exit 2, syntax error at that line
   * - the list of the limited run, with undecided lines
     - cones
     - exit 2, ``unexpected line``

Not checked
-----------

* Timing of the new logic. The cones start at the registers that hold the
  worst setup path of release 1.1, and their timing is left to the physical
  ECO.
* Reachability. The comparison treats every combination of register values
  as possible, so a difference only in unreachable states would also be
  listed. Each of the 78 lies behind the take, the refill or the ``LOST``
  pulse that the patch changes, and none was dropped.
* Clock pins and scan pins in the routed check. Both syntheses were compared
  on CLK and SCE, where nothing changed.
* The inside of the clock gate and the macros, which are black boxes. Their
  pins and masters were compared.
* The patch in OpenROAD itself. Only its names were looked up in the
  database. The 555 cells left without loads are for the physical ECO to
  remove or keep.
