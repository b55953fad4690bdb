A dry run of make signoff
=========================

``make -n signoff`` ran the sign-off for real before release 1.4. Make runs
every recipe line that holds ``$(MAKE)`` even in a dry run, and the recipe of
``signoff`` is one shell line with its sub-makes, so the ``signoff run``
commands in that line ran too and once replaced two sign-off folders. The
recipe now puts ``$(DRY_RUN)`` in front of each of them, which is ``echo``
when make's flags hold ``n`` and empty otherwise. The sub-makes get ``-n``
from make and only print their own commands.

We ran it once at commit ef8b0ff with a folder in front of ``PATH`` that
held a stand-in for the sign-off command and for each layout, synthesis,
simulation and equivalence tool, each of which would have written its name to
a file and failed::

  PATH=/tmp/stub:$PATH make -n signoff > dry_run.log 2>&1

It exited 0 after 5 minutes 15 seconds (the sub-makes evaluate their
variables), printed 1,034 lines, and no stand-in was called: the file was
never written. The log holds the six sign-off lines as commands, for example::

  echo signoff run signoff/bpu.toml --release || failed="$failed signoff"; \
  ...
  signoff run signoff/bpu_low_power.toml --release

and every sub-make's commands. No file under build/ was written in that time
other than the content stamps, which make rewrites as it reads its includes,
and the files of work that ran beside it in other folders. The ``clean``
prerequisite was printed, not run.
