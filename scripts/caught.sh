#!/bin/sh
# Prints the lines of a planted fault's report that `grep "$@"` matches, each marked as the planted
# fault's, so that a fault that a check catches on purpose never reads as a finding of the layout.
# Exits 1 when grep matches nothing or can't read the report.
lines=$(grep "$@") || exit 1
printf '%s\n' "$lines" | sed 's/^/caught planted fault: /'
