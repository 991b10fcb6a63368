# The PM processor's second-check queue with its count lowered on a push
# instead of raised: the bench self-test of second_checks at WINDOW 4
s/queue_count <= queue_count + 7'(queue_push) - 7'(queue_pop);/queue_count <= queue_count - 7'(queue_push) - 7'(queue_pop);/
