Memory of the sign-off checks
=============================

The whole sign-off run of commit e728c78 (``2026-12-25-whole-signoff.rst``)
lost its LVS check when Magic stopped with a segmentation fault, with eight
jobs of the run and the DRC parts beside it. We measured the memory of each
check on that run's build, to set the job count of the next whole run with
room to spare, and weighed what the kernel log says about the crash.

Method
------

``scripts/check_memory.py`` runs beside a sign-off run and reads ``/proc``
every 3 s. The sign-off command gives each check a folder of its own under
``--out``, and each tool it starts either runs in that folder or names it on
its command line. The sampler groups the run's processes by that folder, and
a child process that names none takes its parent's check. A KLayout deck is
counted under its DRC part, named by its report file (``drc/back``). The
command's own Python process is listed as ``driver``. The folders
``layout``, ``decks``, ``routing``, ``netlist``, ``placement``,
``parasitics``, ``activity`` and ``power`` hold steps that the selected
checks share or need first. For each check the sampler keeps the largest sum
of resident memory (RSS) over its processes at one sample, and the high-water
mark (VmHWM) of its largest single process, which also covers a peak between
two samples. Its run on a folder with no run in it failed as it should::

    $ scripts/check_memory.py --out /tmp/memtest/out --report empty.txt --wait 5
    check_memory: no process of a run under /tmp/memtest/out after 5 s
    (exit 1)

Every run was made on commit e728c78, with ``build`` a copy of the whole
run's build folder and ``--out`` outside it. Three runs went side by side,
with at most four jobs of ours at once, so DRC and the group pass ran with
``-j 3``. At that count DRC gives the back-end and front-end parts two
threads each, as the whole run at ``-j 8`` did. The machine was shared with
other work, and its free memory (MemAvailable) fell to 18.2 GB during the
runs.

================  =====================================  ========  =====================
Run               Options                                Time      Result
================  =====================================  ========  =====================
LVS alone         ``--only lvs -j 1``                    3,410 s   pass, 27 of 27
DRC, main deck    ``[decks] extra_rules = false``,       3,180 s   pass, 3 of 3
                  ``--only drc -j 3``
Other groups      ``--only timing,ir,gatesim,bench,``    1,955 s   stopped; crossings
                  ``coverage,mutants,crossings -j 3``              and bench passed
================  =====================================  ========  =====================

We stopped the third run after 33 minutes to keep to the time set for this
work. By then crossings and bench had passed, and timing, gate-level simulation,
coverage and mutants had run for 28 to 33 minutes each without a verdict, so
their figures are peaks up to that point. The gate-level activity run for
power had ended, but power and ir had not run beyond their first step.

Peak memory by check
--------------------

===============  =========  ==========  ==========================  =========
Check or part    Sum (GB)   Largest     Process                     Minutes
                            (GB)
===============  =========  ==========  ==========================  =========
driver           4.41       4.65        the sign-off command        57
lvs              2.22       2.22        Magic                       44
drc/front        5.24       5.24        KLayout, 2 threads          16
drc/back         3.85       4.10        KLayout, 2 threads          17
drc/wells        2.00       2.01        KLayout                     15
drc/density      1.69       1.78        KLayout                     26
decks, routing,  0.90       0.90        OpenROAD                    under 1
layout, netlist
timing           3.23       1.73        static timing, 1 thread     28, open
activity         2.69       1.09        bench compiler              20
gatesim          1.83       1.09        bench compiler              33, open
coverage         1.18       1.23        bench compiler              30, open
mutants          1.06       1.06        bench compiler              33, open
bench            1.01       1.05        bench compiler              18
power            0.95       0.95        OpenROAD                    1
crossings        0.28       0.28        OpenROAD                    3
===============  =========  ==========  ==========================  =========

"Open" marks a check that was stopped before its verdict. The driver's
figure is from the LVS run, where it reached 4.2 GB within five minutes and
held it to the end. Magic grew slowly over its 44 minutes, from 1.4 GB after
4 minutes to 2.22 GB at the end, and held 1.78 GB 26 minutes in, past the
point at which it crashed in the whole run. The peak sums of the three runs
were 6.07 GB (LVS), 9.62 GB (DRC, the front-end part beside density and the
driver) and 5.16 GB (other groups, up to the stop).

Job count
---------

The ``-j`` count is the number of cores the sign-off command fills at once,
and a two-thread DRC part takes two of them. Per core, the largest tool
measured is DRC's front-end part (5.24 GB on two cores, 2.62 GB a core),
then Magic (2.22 GB), DRC wells (2.01 GB), DRC density (1.78 GB) and one
static timing run (1.73 GB). Every other check measured here stays under
2 GB a process. A whole run at ``-j N`` thus needs at most the driver
(4.65 GB) and N times 2.62 GB: 25.6 GB at ``-j 8`` and 20.4 GB at ``-j 6``,
for the checks measured here.

That bound leaves out the six extra-rule DRC parts, which were not run here
and take one core each. At ``-j 8`` the whole run started five DRC parts
within two seconds, four of them extra-rule parts, beside Magic. To stay
under 35 GB, each extra-rule part may take 3.8 GB at ``-j 8`` and 5.0 GB at
``-j 6``. Until those parts are measured we keep the next whole run at
``-j 6``. The driver of a whole run holds every check's results, and it may
grow past the 4.65 GB seen with one check.

Whether the flat, one-thread extra-rule part (``extra0``, 3.8 h) can run
beside a whole run (one with ``extra_rules = false``) cannot be said from
these runs either, since its memory was not measured. By the same bound it
would have 9.4 GB beside a run at ``-j 8`` and 14.6 GB beside one at
``-j 6``.

The crash
---------

The kernel's line for it was::

    magicdnull[14481]: segfault at 0 ip 00007f48bf28d0cb sp 00007ffd105959f8
    error 4 in libc.so.6[1650cb,7f48bf150000+163000]

The offset 0x1650cb in this machine's ``libc.so.6`` (whose executable
segment has the mapping's size, 0x163000) lies in ``__strcmp_avx2``, at the
instruction that reads the second string, so Magic called ``strcmp`` with a
null pointer. With ``vm.overcommit_memory = 0`` the kernel refuses only a
request larger than the whole memory and swap (the Linux kernel's
"Documentation for /proc/sys/vm/", section overcommit_memory). A machine that
runs out of memory instead ends a process through the out-of-memory killer,
which logs ``Out of memory: Killed process``. The kernel log has such lines
only from the first 70 minutes after boot (three Verilator processes of 14.7
to 25.3 GB each, some eleven hours before the whole run), and none near the
segmentation fault.

Magic held 2.22 GB at most when run alone, and ran with no address-space or
data-size limit (read from its process limits in the LVS run here). Nothing
measured came near the 47 GB that a single refused request would need. A
failed allocation is therefore not supported by the evidence. The null
string more likely comes from Magic itself, and why it showed only in the
whole run is not known. A second whole run at a lower job count will tell
whether it recurs.

Not measured
------------

The extra-rule DRC parts (``extra0`` to ``extra5``) were not run. In the
third run ir was not reached, and timing, gatesim, coverage and mutants were
stopped before their end, so a later, larger step of theirs is not in the
table. That run left out lock, design, size, equiv, rtl, structure, frozen,
placement, macros, grid, routing, antenna and the project checks, although
some of their shared steps ran. The timing group's checks (slack, electrical
and the rest) share one folder, so they are measured as one. Figures are RSS
and so count shared library pages in every process; the proportional sums
(PSS) were at most 0.25 GB lower. Memory of other work on the machine is not
in any figure.

In the whole run of 13a3e96
---------------------------

The next whole run (``2026-12-25-closure-signoff.rst``) ran at ``-j 6`` with
the sampler beside it, and Magic passed LVS in it (26 of 26, 4,860 s into the
run). The largest sums by check were timing 5.53 GB, the front-end DRC part
5.24 GB, routing 5.02 GB and the back-end part 4.13 GB; Magic held 1.79 GB.
The peak of the sum over the run's tools was 10.12 GB. The sign-off
command's own process is not in that sum, because it names its folder by a
path through the ``build`` link, which the sampler does not follow; read
from its status every 10 s, its high-water mark was 12.3 GB, against 4.65 GB
in the LVS run alone, since it holds every check's results. The least free
memory (MemAvailable) was 10.27 GB, with the extra-rule DRC below beside it.

The extra-rule DRC ran by hand beside that run (``--only drc -j 3`` with
``extra_rules = true``, on the layout of bd255c3), with the sampler on its
own folder. Its parts peaked at 5.97 GB (``extra0``, flat, one thread),
5.43 GB (``extra5``), 4.48 GB (``extra3``), 4.37 GB (``extra4``), 4.06 GB
(``extra2``) and 2.77 GB (``extra1``), and the sum at 17.86 GB. Both runs side
by side therefore fit the machine with room, and a whole run with the extra
rules at ``-j 6`` would need at most about 30 GB.
