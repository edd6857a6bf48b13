# Scan chain cut for the tracer's bad case

# Open the SI pin of one flop of a chain and save the copy
read_db $::env(CUT_DB)
set block [ord::get_db_block]
set inst [$block findInst [string map {\[ \\[ \] \\]} $::env(CUT_FLOP)]]
if {$inst eq "NULL"} {
  set inst [$block findInst $::env(CUT_FLOP)]
}
if {$inst eq "NULL"} {
  puts "FAIL scan_chains_cut: no instance $::env(CUT_FLOP)"
  exit 1
}
[$inst findITerm SI] disconnect
write_db $::env(CUT_COPY)
puts "scan_chains_cut: opened $::env(CUT_FLOP)/SI, wrote $::env(CUT_COPY)"
