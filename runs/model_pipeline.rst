Slice pipeline model: run time
==============================

The slice pipeline model had passed in 273 to 287 s at two threads, close to its
300 s limit. Run again before this change at two threads, on a machine with a load
average of 17 to 29 on 15 cores, it went over the limit::

  5428652 states, 11594147 rules fired in 303s.
  User time (seconds): 350.93

It still found no error, so the model with all of its features passed at this
revision, but ``make model`` would have failed it.

Cause
-----

Exploration took 64 s on both threads. The other four minutes went into the proof
that every request completes, which the checker runs on one thread after the search.
During the search it marks as proved only the states on the search tree above a
quiet state, and only 1,042 of the 5.4 M states are quiet, so it started with::

  trying to prove remaining liveness constraints...
           5413108 constraints remaining

It then expands every state again, in passes, until no pass proves more. That
phase costs about twice the search per state, so the run time follows the state
count.

We counted states by kind with cover properties on a copy without the liveness
property. In 89% of the states all three cluster requests have been accepted, and in
95% the snoop has, so most of the space is the tail of runs in which three requests,
the snoop and the test range of set 1 are all in flight. Taking any one of the
three away shrinks the space by a factor of 9 to 21:

===================================== ============
Configuration                         States
===================================== ============
three requests, snoop, test range     5,428,652
two requests, snoop, test range       574,058
three requests, snoop, no test range  411,565
three requests, test range, no snoop  253,553
===================================== ============

Two other cuts were tried and dropped. Applying fills, acknowledgements and gather
timers just before the clock edge, instead of as rules of their own, removed the
states between them and the edge. That saved 26% (about 4.04 M states), but with 72
instances of the clock rule the search was slower per state, and the run was stopped.
Allowing the lock of set 1 only before the first request was stopped with more than
2.7 M states seen and 0.4 M still queued.

Fix
---

The model now runs with two cluster requests, the snoop and the test range. The
model makefile derives two more configurations from it by substitution, one with
three requests and the snoop, and one with three requests and the test range. The
three-buffer configuration goes back to three requests by the same means. A
substitution that matches no line stops the build. Given a substitution for a
``SNOOP_OPS : 9`` line, which the model does not have, the makefile printed ``model
slice_pipeline_range: a substitution matched no line`` and exited with 2.

Apart from ``CLUSTER_OPS``, nothing inside the model changed. Every configuration
checks every invariant and assertion, deadlock, and that every request completes,
over every order of its own requests, snoop, fills, acknowledgements and test steps.

What is left out is a run with a third cluster request in flight while the snoop and
the test range are both active. Every pair of the three still meets in one
configuration. The test range acts only on set 1, and it meets other traffic only at
the issue slots, the buffers and the tag and state ports, which two requests and the
snoop already contend for in the first configuration. Each fault switch gives a
counterexample in a configuration that leaves one of the three out (below), and the
whole model passed once at this revision (above).

Runs after the change
---------------------

``make -C model THREADS=2 slice_pipeline slice_pipeline_requests slice_pipeline_range
slice_pipeline_three``, at a load average of about 28:

============================ ============ ======== ==========
Configuration                States       Time     Result
============================ ============ ======== ==========
before: all three features   5,428,652    303 s    no error
``slice_pipeline``           574,058      26 s     no error
``slice_pipeline_requests``  411,565      16 s     no error
``slice_pipeline_range``     253,553      10 s     no error
``slice_pipeline_three``     74,779       2 s      no error
============================ ============ ======== ==========

The three two-buffer configurations together take 52 s against 303 s before. Each
configuration also takes about 30 s to compile.

Fault switches, with ``make -C model THREADS=2`` and the ``-faults`` target of each
pipeline configuration (4 min 53 s in all, mostly compiling):

==================== ============================ ===============================================
Switch               Configuration                Reported
==================== ============================ ===============================================
``STATE_BYPASS``     ``slice_pipeline``           read hits a way whose line has left
``TAG_BYPASS``       ``slice_pipeline``           read does not return the last accepted write
``BUFFER_BYPASS``    ``slice_pipeline``           posted write without a buffer
``MATCH_AT_COMPARE`` ``slice_pipeline``           read does not return the last accepted write
``SKIP_TEST_SETS``   ``slice_pipeline``           read hits a way whose line has left
``WRITE_WAITS``      ``slice_pipeline``           read does not return the last accepted write
``WRITE_LANDS``      ``slice_pipeline_requests``  line written with the check bits of other data
``SKIP_TEST_SETS``   ``slice_pipeline_range``     read hits a way whose line has left
``PIN_COMMIT_WAY``   ``slice_pipeline_three``     invariant "no write is lost"
==================== ============================ ===============================================

With two requests ``WRITE_LANDS`` gives no error (574,058 states), and with three
requests and the test range neither does it (253,604). It needs a third request and
the snoop, so it is listed under ``slice_pipeline_requests``. The other six switches
were also turned off, one at a time, in both other two-buffer configurations
(``SKIP_TEST_SETS`` only where there is a test range), and each gave an error there
too.

Open
----

The line protocol model was not run here. The three-feature run can be repeated by
setting ``CLUSTER_OPS`` to 3 in the model, and takes about five minutes at two
threads.
