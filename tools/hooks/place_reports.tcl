report_failing_paths -format tsv -max_count 200 -file $reports/place_failing_paths.tsv
