#!/bin/sh
# ---------------------------------------------------------------------------
# run.sh : run one top-level case against the reference model
# ---------------------------------------------------------------------------
# usage: tb/top/run.sh CASE [--long] [run_case.py options]
if [ $# -lt 1 ]; then
    echo "usage: $0 CASE [--long] [options]" >&2
    exit 2
fi
exec python3 "$(dirname "$0")/run_case.py" "$@"
