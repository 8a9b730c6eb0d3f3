#!/bin/sh
#==============================================================================
# edit_layout.sh  runs a database edit script in the layout tool
#==============================================================================

# The layout tool's command line comes from the tool include, so that the
# fault entries name no tool.
if [ $# -ne 1 ] || [ ! -f "$1" ]; then
    echo "usage: edit_layout.sh SCRIPT" >&2
    exit 1
fi
exec make --no-print-directory -s -f tools/tools.mk \
    --eval 'edit-layout: ; $(PNR_CMD) $(EDIT_SCRIPT)' EDIT_SCRIPT="$1" edit-layout
