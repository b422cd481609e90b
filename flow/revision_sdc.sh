#!/bin/bash
# usage: flow/revision_sdc.sh BASE_SDC REVISION_SDC
# The revision's functional constraints are the base's with 4.4 ns in place of 3.3 ns on the -max delays of the
# snapshot and result ports. Every other line, the scan ports' 3.3 ns included, stays as the base has it.
set -euo pipefail

base=$1
revision=$2
sed -E -e '/^set_(input|output)_delay .* -max 3\.3 \[get_ports \{(snap|res)_/ s/ -max 3\.3 / -max 4.4 /' \
    -e 's/^# snapshot and result ports$/# snapshot and result ports, on the budgets of the ECO revision/' \
    "$base" > "$revision.tmp"
changed=$(diff "$base" "$revision.tmp" | grep -c '^> set_' || true)
if [ "$changed" -ne 2 ]; then
    echo "revision_sdc: $changed budget lines of $base changed, where the snapshot input and the result output are 2" >&2
    rm -f "$revision.tmp"
    exit 1
fi
mv "$revision.tmp" "$revision"
