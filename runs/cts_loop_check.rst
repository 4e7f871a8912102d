Clock loop check on a bad input
===============================

The clock stage ends the leaf skew step with a check that no buffer hangs
below itself (``flow/cts_skew.tcl``, error FLW-954), since trial I of the
clock budget trials (``cts_budget.rst``) closed two loops of leaf buffers.
The check was run once on a good and once on a bad database, outside the
flow, on the placed database of run full-507f305 (``3_place.odb``, 5,243
buffers), with the procedures ``is_buffer`` and ``below`` and the check's
loop taken from ``flow/cts_skew.tcl`` of commit 507f305 as they stand
(``sed -n '14,16p;40,52p'`` and ``sed -n '184,187p'``). The bad database
has the first buffer by name, ``input1000``, with its input moved onto its
own output net::

    read_db 3_place.odb
    source procs.tcl                    ;# is_register, is_gate, is_buffer, below
    catch {source check.tcl} message    ;# the loop check as in the clock stage
    set victim [$block findInst input1000]
    [$victim findITerm A] disconnect
    [$victim findITerm A] connect [[$victim findITerm Y] getNet]
    catch {source check.tcl} message

Output of OpenROAD::

    buffers: 5243
    CLEAN DB: no loop reported
    loop made: input1000 A now on its own output net net999
    [ERROR FLW-0954] clock loop through input1000
    BAD DB: error FLW-0954

The check walks from each buffer's input net up through buffers only, so it
finds a loop of any length made of buffers; a loop through a clock gate or a
mux is outside what it sees. It is not part of ``make check``.
