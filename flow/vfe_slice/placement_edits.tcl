# Slice edits after global placement: none
