# Points the partition's parasitics at a file that was never written.
set env(FLAT_BLOCK_SPEF) $work/never_written.spef
