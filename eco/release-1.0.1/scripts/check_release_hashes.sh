#!/usr/bin/env bash
# Checks that release 1.0's stage hashes and final databases are unchanged: check_release_hashes.sh RECORD
# BUILD, where RECORD lists 'sha256  path' lines (paths under BUILD) and '#' comments. Each listed file
# must exist and have the recorded sha256; a record without entries fails.
set -uo pipefail
record="$1"
build="$2"
if [ ! -f "$record" ]; then
    echo "FAIL no record $record"
    echo "release hashes: FAIL"
    exit 1
fi
failures=0
entries=0
while read -r expected path rest; do
    case "$expected" in ''|'#'*) continue ;; esac
    entries=$((entries + 1))
    if [ -n "$rest" ] || [ -z "$path" ] || ! [[ "$expected" =~ ^[0-9a-f]{64}$ ]]; then
        echo "FAIL unparsed line: $expected $path $rest"
        failures=$((failures + 1))
        continue
    fi
    if [ ! -f "$build/$path" ]; then
        echo "FAIL $path: missing"
        failures=$((failures + 1))
        continue
    fi
    actual=$(sha256sum "$build/$path" | cut -d ' ' -f 1)
    if [ "$actual" = "$expected" ]; then
        echo "pass $path"
    else
        echo "FAIL $path: sha256 differs from release 1.0"
        failures=$((failures + 1))
    fi
done <"$record"
if [ "$entries" -eq 0 ]; then
    echo "FAIL $record has no entries"
    failures=1
fi
echo "$entries files compared with $record, $failures failures"
if [ "$failures" -eq 0 ]; then
    echo "release hashes: PASS"
else
    echo "release hashes: FAIL"
    exit 1
fi
