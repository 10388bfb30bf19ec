.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - A host read of a counter while the counter increments
     - The read returns the value before or after the increment, both halves
       from one value. No increment is lost.
   * - Two increments of one counter in one cycle
     - Both are applied, in a fixed order (receive events, dispatch, egress).
   * - A commit against lookups in flight
     - Issue stops. Every issued packet finishes with the old tables,
       including its action-word reads, before the first staged word is
       written. Packets issued after the window see the new tables.
   * - A table readback against a commit
     - The readback is served inside a window, before or after the writes of
       the commit, never between two of them. The order of the two is free.
   * - An ECC write-back against a commit
     - Write-backs are written in a window of their own or before the staged
       words of a commit. A write-back to a word that the commit also
       writes is discarded, so the committed value wins.
   * - A host return against the timeout of the same slot in the same cycle
     - The timeout wins. The slot is skipped and counted as a timeout, and
       the return is a late return.
   * - A host return against a new dispatch into the same domain
     - The two are applied as consecutive operations of the reorder pipeline,
       the arrival after the return, and the arrival sees the domain state
       that the return wrote. It leaves at once behind the returned frame if
       nothing else is outstanding in the domain, and is held otherwise.
   * - A hold release against a new arrival in the same domain
     - The arrival is appended behind the entries still to be released and
       leaves after them. It takes hold cells while it waits, so it is a
       hold-overflow drop if a hold limit is reached.
   * - Two table writes of one transaction to one word
     - The later write in the transaction wins.
   * - A register write and a host-initiated domain reset of the unit behind it
     - The write is not accepted while the unit is in reset and is counted
       as a discarded host message.
