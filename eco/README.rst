Release 1.2 functional ECO
==========================

Release 1.2 corrected the answer of an insert whose key is already present
with a functional ECO on the routed top of release 1.1 (run R14). The
correction has since moved into the RTL, and every later layout is built
from it, so these files are kept only to rebuild release 1.2:

* ``eco/`` holds the RTL and bench patches and the scripts that apply them to
  a copy of the released sources.
* ``flow/amesbury_sem_eco/`` holds the ECO stage that places and routes the
  patch on the routed top.
* ``signoff/amesbury_sem_eco.toml``, ``amesbury_sem_eco.limits.toml`` and
  ``amesbury_sem_eco_frozen.toml`` are the sign-off configuration of the
  ECO'd top.

They run at commit 22e3666, whose Makefile holds their targets (``make
amesbury_sem_eco-final``, ``make signoff``). Later commits leave them out of
the build and of the test command, and the configurations there no longer
match them.
