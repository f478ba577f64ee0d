#!/bin/bash
# Hand-off abstract without the rd_last pin

set -e
SOURCE=$1
DEST=$2
source "$(dirname "$0")/readback_views.sh"
link_views spadebill.lef

# Drop the pin from its PIN line to its END line
awk '/^  PIN rd_last$/ { skip = 1 } !skip { print } /^  END rd_last$/ { skip = 0 }' \
    "$SOURCE/spadebill.lef" > "$DEST/spadebill.lef"
! grep -q 'PIN rd_last' "$DEST/spadebill.lef"
echo "readback case: spadebill.lef without pin rd_last"
