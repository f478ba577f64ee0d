#!/bin/bash
# Hand-off views without the fast corner's parasitics

set -e
SOURCE=$1
DEST=$2
source "$(dirname "$0")/readback_views.sh"
link_views spadebill_min.spef
echo "readback case: spadebill_min.spef left out"
