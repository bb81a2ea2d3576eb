# SFU column, base revision: what differs from the final revision
# Nothing: the SFU column's RTL is the same in both revisions.
