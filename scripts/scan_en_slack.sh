#!/usr/bin/env bash
# ==============================================================================
# scan_en_slack.sh : Worst scan_en slack in a sign-off run's mode shift
# ==============================================================================
# Usage: scan_en_slack.sh SIGNOFF_OUT...
# Reads the endpoint slacks that the sign-off command writes for mode shift
# (timing/shift/CORNER/sta.tsv under each --out folder) and prints, for each
# corner and check, the number of endpoints that scan_en starts and the worst
# of them. It fails where a corner's file is missing or has no scan_en path.
set -euo pipefail

status=0
for out in "$@"; do
    for corner in slow_1p08V_125C fast_1p32V_m40C; do
        facts=$out/timing/shift/$corner/sta.tsv
        if [ ! -f "$facts" ]; then
            echo "FAIL $facts is missing"
            status=1
            continue
        fi
        if ! awk -F'\t' -v level="$(basename "$out")" -v corner="$corner" '
            $1 == "slack" && $NF == "scan_en" {
                key = $3
                count[key]++
                if (!(key in worst) || $5 + 0 < worst[key]) {
                    worst[key] = $5 + 0
                    end[key] = $6
                }
            }
            END {
                if (!("setup" in count) || !("hold" in count)) exit 1
                for (key in count)
                    printf "%s shift %s %s: %d endpoints from scan_en, worst %.3f ns at %s\n",
                        level, corner, key, count[key], worst[key], end[key]
            }' "$facts" | sort; then
            echo "FAIL $facts has no scan_en setup or hold path"
            status=1
        fi
    done
done
exit $status
