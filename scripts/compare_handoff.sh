#!/bin/bash
# compares two hand-off folders file by file; a text file that differs has its
# differing lines printed, and lines that differ only in a date or a time of
# day are counted apart
set -uo pipefail

first=${1:?usage: scripts/compare_handoff.sh FIRST_HANDOFF SECOND_HANDOFF}
second=${2:?usage: scripts/compare_handoff.sh FIRST_HANDOFF SECOND_HANDOFF}
for folder in "$first" "$second"; do
  [ -f "$folder/manifest.txt" ] || { echo "FAIL $folder/manifest.txt is missing"; exit 1; }
done

files=$(cat "$first/manifest.txt" "$second/manifest.txt" | awk '{print $3}' | sort -u)
same=0
stamped=0
differ=0
for file in $files; do
  if [ ! -f "$first/$file" ] || [ ! -f "$second/$file" ]; then
    echo "DIFFERS $file: only in $([ -f "$first/$file" ] && echo "$first" || echo "$second")"
    differ=$((differ + 1))
    continue
  fi
  if cmp -s "$first/$file" "$second/$file"; then
    same=$((same + 1))
    continue
  fi
  if [[ $file == *.gds ]]; then
    if result=$("$(dirname "$0")/gds_dates.py" "$first/$file" "$second/$file"); then
      echo "STAMP $file: $result"
      stamped=$((stamped + 1))
    else
      echo "DIFFERS $file: $result"
      differ=$((differ + 1))
    fi
    continue
  fi
  if ! grep -Iq . "$first/$file"; then
    echo "DIFFERS $file: binary, $(cmp "$first/$file" "$second/$file" | head -1)"
    differ=$((differ + 1))
    continue
  fi

  # a date or time of day masked, the rest must match
  mask='s/[0-9]{1,2}:[0-9]{2}:[0-9]{2}/TIME/g; s/(Mon|Tue|Wed|Thu|Fri|Sat|Sun)[a-z]* +[A-Z][a-z]+ +[0-9]{1,2},? +[0-9]{4}/DATE/g; s/[0-9]{4}-[0-9]{2}-[0-9]{2}/DATE/g; s/(Mon|Tue|Wed|Thu|Fri|Sat|Sun)[a-z]*,? +[A-Z][a-z]+ +[0-9]{1,2}/DATE/g'
  lines=$(diff <(cat "$first/$file") <(cat "$second/$file") | grep -c '^[<>]')
  if diff -q <(sed -E "$mask" "$first/$file") <(sed -E "$mask" "$second/$file") > /dev/null; then
    echo "STAMP $file: $lines lines differ, each only in a date or time:"
    stamped=$((stamped + 1))
  else
    echo "DIFFERS $file: $lines lines differ:"
    differ=$((differ + 1))
  fi
  diff "$first/$file" "$second/$file" | grep '^[0-9]' | head -5 | sed 's/^/  line /'
  diff "$first/$file" "$second/$file" | grep '^[<>]' | head -4 | cut -c1-160 | sed 's/^/  /'
done
echo "hand-off views: $same identical, $stamped differ only in time stamps, $differ differ"
[ $differ -eq 0 ]
