u_fence.enqueue u_fence.enqueue_base
u_fence.first_wanted u_fence.first_wanted_base
u_fence.take_ack u_fence.take_ack_base
u_fence.take_recheck u_fence.take_recheck_base
u_fence.recheck_starved u_fence.recheck_starved_base
u_fence.walker_passed u_fence.walker_passed_base
u_fence.walker_beyond u_fence.walker_beyond_base
u_fence.push_request u_fence.push_request_base
u_fence.ack_write u_fence.ack_write_base
u_fence.speculative_read u_fence.speculative_read_base
u_fence.walk_push_distance[0] u_fence.walk_push_distance_base[0]
u_fence.walk_push_distance[1] u_fence.walk_push_distance_base[1]
u_fence.walk_push_distance[2] u_fence.walk_push_distance_base[2]
u_fence.walk_push_distance[3] u_fence.walk_push_distance_base[3]
u_fence.walk_push_distance[4] u_fence.walk_push_distance_base[4]
u_fence.walk_push_distance[5] u_fence.walk_push_distance_base[5]
u_fence.walk_push_distance[6] u_fence.walk_push_distance_base[6]
u_fence.walk_push_distance[7] u_fence.walk_push_distance_base[7]
