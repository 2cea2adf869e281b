#!/bin/sh
# Writes the checksum of the named files to STAMP, touching it only when the checksum changes,
# so that make redoes a stage when its inputs' content changes and not when their dates do.
set -eu
stamp=$1
shift
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "content_stamp: missing input $file" >&2
    exit 1
  fi
done
mkdir -p "$(dirname "$stamp")"
new=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
  echo "$new" > "$stamp"
fi
