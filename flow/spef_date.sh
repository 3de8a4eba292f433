#!/bin/sh
# Pins the *DATE line of SPEF files, which the writer fills with the time of writing, so that two builds
# of one layout give equal files. Prints one line a file; fails on a file without exactly one date line
# in its header.
set -e
for file in "$@"; do
    count=$(head -20 "$file" | grep -c '^\*DATE ' || true)
    if [ "$count" != 1 ]; then
        echo "spef_date: ERROR $file has $count date lines in its header" >&2
        exit 1
    fi
    sed -i '1,20s/^\*DATE .*$/*DATE "not recorded"/' "$file"
    head -20 "$file" | grep -q '^\*DATE "not recorded"$' || { echo "spef_date: ERROR $file not pinned" >&2; exit 1; }
    echo "spef_date: $file"
done
