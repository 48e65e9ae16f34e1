set_thread_count $::env(THREADS)

# one mode a session, written out with the helper's values expanded, so
# that the hand-off SDC stands without the sign-off command
foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(HANDOFF_OUT)
