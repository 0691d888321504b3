s/return (pointer == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : pointer + 1'b1;/return pointer + 1'b1;/
