Trace format
============

The testbench and the reference model exchange plain-text traces. An input
trace lists every event that reaches the core, with its core_clk stamp. The
model reads it and writes an output trace with every fate and every grant.
The testbench writes the same output lines from what the RTL did, and the two
are compared line for line.

Lines
-----

Every line is whitespace-separated fields. Numbers are decimal, except a
ledger, which is 16 hexadecimal digits. A line starting with ``#`` is a
comment. Port is ``A`` or ``B``. Any other line is an error, and the model
stops with a non-zero exit.

Input events:

=========================================================  ==================================
Line                                                       Meaning
=========================================================  ==================================
``CFG <name> <value>``                                     configuration register of both
                                                           ports, before any event; indexed
                                                           names are written ``meter_rate.2``
``CFG classes <4|8>``                                      number of classes (default 4),
                                                           before any event
``CFG feature <window|meter|scheduler> <0|1>``             turn a unit's rules on or off,
                                                           before any event
``<stamp> <port> CFG <name> <value>``                      register write in mid-traffic,
                                                           for every later event of the port
``<stamp> <port> LOAD <sender> <ledger>``                  SRAM copy of a ledger, written
                                                           by the testbench before traffic
``<stamp> <port> ARR <tag> <sender> <class> <epoch>``      header of a packet
``  <seq> <length> <remaining>``                           (one line in the file)
``<stamp> <port> END <tag> <GOOD|BAD|TRUNC>``              end of packet ``tag``
``<stamp> <port> GOPP``                                    grant opportunity
``<stamp> <port> REL <class> <count>``                     release message, cumulative count
``<stamp> <port> INJ <sender> <bits>``                     bit errors injected into the SRAM
                                                           copy of a ledger (1 or 2)
``<stamp> <port> FREEZE``                                  port frozen
``<stamp> <port> UNFREEZE``                                port running again
=========================================================  ==================================

A value above its register's width (see the credit rules) is an error. A
stamped CFG line takes only the registers of the credit rules, never
``classes`` or a feature switch. An ARR may carry a class from 0 to 7, which
is taken modulo the number of classes. A REL must name a class below the
number of classes.

Output events:

=========================================================  ==================================
Line                                                       Meaning
=========================================================  ==================================
``<stamp> <port> FATE <tag> <FWD|TRIM|DROP> <reason>``     fate of the packet, stamped with
``  <proto>``                                              its arrival; proto is 1 for a
                                                           protocol error
``<stamp> <port> GRANT <sender> <epoch> <units>``          grant issued at an opportunity;
``  <NEW|RESEND>``                                         NEW for epoch + 1
``<stamp> <port> ECC <sender> <COR|UNC>``                  ECC event on a ledger
=========================================================  ==================================

Reasons are ``CREDIT``, ``METER``, ``OVER``, ``DUP`` and ``WINDOW``. An ECC
line carries the stamp of the operation that read the ledger, and comes
before that operation's FATE or GRANT line.
Tags count a port's packets from 0 and never wrap in a trace.

Order
-----

Stamps never decrease. Events of one port with the same stamp are taken in
this order: LOAD, FREEZE and UNFREEZE, CFG, END, ARR, REL, INJ, GOPP. Events
of different ports are independent. The testbench injects bit errors only
into the SRAM copy of a sender that is not cached, has no operation in flight
and no write-back queued, so that the stamp of an INJ is exact.

Traces from the RTL
-------------------

The testbench writes the scheduler's and the register port's events with the
stamps that the event merge gave them.

- A GOPP line for every grant or sweep operation that the merge takes. The
  RTL requests an operation only when the model's opportunity would do
  something, so an opportunity with an empty queue and no unqueued pending
  sender never appears.
- A REL line for every release that the merge takes. The RTL keeps only the
  newest count of each class, because counts are cumulative and capped
  gains add exactly, so counts that were overtaken never appear.
- A CFG line for every register write, with the stamp of the cycle in which
  the merge applied it. The merge applies a write only while the port's
  engine holds no operation.

Comparison
----------

FATE lines are compared per port in tag order, and GRANT and ECC lines per
port in stamp order. A missing, extra or different line is a mismatch. The
testbench also checks every forwarded packet's bytes at the transmit pins,
and that a trimmed packet carries exactly its header.
