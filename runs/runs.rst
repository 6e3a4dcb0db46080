Runs
====

One row per run that reached a stage. Slack is at the slow corner (SS) in the
``func`` mode, in ps, and hold at the fast corner (FF). Each run that decided
something has a record in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
     - record
