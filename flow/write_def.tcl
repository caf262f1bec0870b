set_thread_count $::env(THREADS)
read_db $::env(DATABASE)
write_def $::env(RESULT)
