# Top, base revision: what differs from the final revision
# Nothing yet.
