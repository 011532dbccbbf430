#!/usr/bin/env bash
# Usage: stamp.sh STAMP FILE...
#
# Prints STAMP. Its content is the checksum of each FILE, and it is written
# only when that content changes, so a stage that depends on it is rebuilt
# when its inputs change and not when a checkout gives them new dates. Paths
# under the project's root are written relative to it, so a checkout in
# another folder gives the same stamp. Where a file cannot be read the stamp
# is removed, and make then stops on it.
set -uo pipefail

stamp=$1
shift
root=${PROJECT_ROOT:-$(pwd)}

sums=$(sha256sum -- "$@" | sed "s|  $root/|  |")
if [ $? -ne 0 ] || [ -z "$sums" ]; then
    echo "stamp.sh: cannot read the inputs of $stamp" >&2
    rm -f "$stamp"
    echo "$stamp"
    exit 0
fi

if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sums" ]; then
    mkdir -p "$(dirname "$stamp")"
    printf '%s\n' "$sums" > "$stamp.new"
    mv "$stamp.new" "$stamp"
fi
echo "$stamp"
