#!/bin/sh
# usage: scripts/check_abstract.sh BASE_VIEWS ECO_VIEWS TOP
set -eu

if [ $# -ne 3 ]; then
    echo "usage: check_abstract.sh BASE_VIEWS ECO_VIEWS TOP" >&2
    exit 2
fi
status=0
for view in "$3.lef" "$3_pins.csv"; do
    if [ ! -f "$1/$view" ] || [ ! -f "$2/$view" ]; then
        echo "FAIL $view: missing in $1 or $2"
        status=1
    elif cmp -s "$1/$view" "$2/$view"; then
        echo "PASS $view equals release 1.0's"
    else
        echo "FAIL $view differs from release 1.0's"
        diff "$1/$view" "$2/$view" | head -n 10
        status=1
    fi
done
exit $status
