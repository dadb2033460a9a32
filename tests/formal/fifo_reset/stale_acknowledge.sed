s/request <= request && !(armed && read_acknowledge_seen);/request <= request \&\& !read_acknowledge_seen;/
