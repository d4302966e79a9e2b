#!/usr/bin/env bash
# =============================================================================
# content_dates.sh  give unchanged sources back their recorded dates
# =============================================================================
# make compares dates, so a checkout or an edit that leaves a file's content
# as it was would redo every stage after it. Each tracked source gets the date
# recorded with its content hash; a file whose content changed is recorded
# anew with its own date.
set -euo pipefail

record_dir="${1:-build/.content_dates}"
mkdir -p "$record_dir"

git ls-files -z -- rtl flow constraints scripts design.json tb eco btrx40 | while IFS= read -r -d '' file; do
    [ -f "$file" ] || continue
    record="$record_dir/$(printf '%s' "$file" | tr '/' '%')"
    hash=$(sha256sum "$file" | cut -d' ' -f1)
    if [ -f "$record" ] && [ "$(cut -d' ' -f1 "$record")" = "$hash" ]; then
        touch -m -d "@$(cut -d' ' -f2 "$record")" "$file"
    else
        printf '%s %s\n' "$hash" "$(stat -c %Y "$file")" > "$record"
    fi
done
