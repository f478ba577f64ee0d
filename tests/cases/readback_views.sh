#!/bin/bash
# Linked copy of the hand-off views

# Link every view from SOURCE into DEST but the files named
link_views() {
    rm -rf "$DEST"
    mkdir -p "$DEST"
    for file in "$SOURCE"/*; do
        name=$(basename "$file")
        case " $* " in
            *" $name "*) ;;
            *) [ -f "$file" ] && ln -s "$file" "$DEST/$name" ;;
        esac
    done
}
