virus-3: the virus on the layout of the 6265bd2 freeze
======================================================

The whole sign-off of e70bae0 measured the virus at 93.61 mW of standard
cells (98.31 mW with the SRAMs' leakage and switching, from the power
check's instance table) and ``make power-sustained`` the sustained run at
78.99 mW (114.32 mW in all). The ratio is 1.185, against the
specification's 1.2. On release 1.4 the same vectors gave 90.36 mW against
74.88 mW, 1.207. The virus vectors are unchanged: ``make virus`` on the
synthesized netlist of 6265bd2 writes the same file, since the generator
does not model the stub queue.

Both runs grew, the sustained run by 4.11 mW and the virus by 3.25 mW. The
new queue logic (the search for the next live entry, the one-hot head and
its mask, the live count) switches with the traffic's timing, not its
values, so it adds about the same power to both workloads and lowers the
ratio.

One attempt was measured (``signoff run --only power`` on the working
build, not committed): the candidates in the frame's last twelve cycles in
place of its first, so that the queues write most stubs to the banks and
the reader reads them back, where early headers let the direct feed take
most of them. It drew 93.75 mW of standard cells, 1.187 times the
sustained run, so the bank traffic adds almost nothing and the change was
not kept.

Not done: a generator that models the stub queue's head, search and
direct feed; no further schedule was tried.
