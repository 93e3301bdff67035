#!/bin/sh
lef=$1
strip=$2
channel_rows=$3
column=$4

if [ ! -f "$lef" ]; then
    echo "top_die.sh: no lane LEF at $lef" >&2
    exit 1
fi

# Prints the die's width and height, the lane pitch and the height of lane
# 0, in um. Lanes start at multiples of 2.16 um (8 rows, 45 M4 tracks), so
# every lane starts on a row and its pins sit on the top's M4 tracks, and
# the channels grow from the given row count to the next multiple. The rows
# keep one row clear of the north and south edges, where pdngen trims the
# outer rails, so lane 0 starts at 2.16 um.
awk -v strip="$strip" -v rows="$channel_rows" -v column="$column" '
    function up(value, grid) { return grid * int((value - 1e-6) / grid + 1) }
    /^MACRO brc_lane/ { inside = 1 }
    inside && $1 == "SIZE" { width = $2; height = $4; exit }
    END {
        if (width == "") { print "top_die.sh: no SIZE for brc_lane" > "/dev/stderr"; exit 1 }
        pitch = up(up(height, 0.27) + rows * 0.27, 2.16)
        bottom = 2.16
        die_height = up(bottom + 3 * pitch + height, 0.27) + 0.27
        die_width = strip + up(width, 0.054) + up(column, 0.054)
        printf "%.3f %.3f %.3f %.3f\n", die_width, die_height, pitch, bottom
    }' "$lef"
